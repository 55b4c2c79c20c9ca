====================================
R10 to R14 closing the routed layout
====================================

R10 rebuilt the layout of the RTL freeze from c1f64c7 for the whole
sign-off, and gave R09's figures again. Its one setup miss and the router's
two violations were then traced to the constraints and the floorplan (R11).
Placed timing was met by a setup repair before the tree (R12), and the last
hold miss after routing by a timing ECO on the routed database (R13). The
whole sign-off on R13 then failed one electrical item, which R14 mends. No
RTL changed.

==================================  ========  ========  ========  ========  ========
Figure                              R10       R11       R12       R13       R14
==================================  ========  ========  ========  ========  ========
placed setup WNS, func, SS (ps)     -103.2    -136.6    +3.5      +3.5      -21.2
routed setup WNS, func, SS (ps)     -29.2     +40.5     +11.9     +11.9     +6.9
routed setup WNS, shift, SS (ps)    +401.7    +277.8    +225.6    +225.6    +262.8
routed hold WNS, func, FF (ps)      +2.8      +3.5      -0.2      +9.7      +10.3
routed hold WNS, shift, FF (ps)     +2.8      +3.5      +6.7      +9.7      +10.3
detailed router violations          2         0         0         0         0
cells of the routed netlist         218,142   216,434   214,482   214,779   216,369
==================================  ========  ========  ========  ========  ========

These are the flow's own figures (``make stage-report`` on the placed and
the final database, from extracted parasitics after routing). R10's placed
figure is R09's, which it repeats.

Crossing bound at a clock gate
==============================

R10's only setup miss ended on the enable of the register file's clock gate
for the picture size register:

::

  Startpoint: u_regs/u_fabric.request_index[0]$_DFFE_PP_ (clocked by fabric_clk)
  Endpoint: u_regs/u_file.u_pic_size_gate.u_icg (clock gating-check end-point clocked by core_clk)
  Path Group: core_clk
  ...
     1    0.7   15.4   40.1 3250.5 v u_regs/hold44419/Y (BUFx4_ASAP7_75t_R)
                             -29.2   slack (VIOLATED)

The held request index of the register crossing decodes into that enable.
The crossing's max-delay and hold exceptions named the core clock's
registers as endpoints, and the timer does not count an integrated clock
gate among them, so this one path was timed as an ordinary path from a
fabric edge to the next core edge, 500 ps later. At FF it had also got hold
repair: twenty hold buffers (about 600 ps) sat on it. Every other
fabric-to-core endpoint met the bound with more than 400 ps to spare. The
exceptions now name the capturing clock instead of its registers
(cab24f2), which covers the gate. The hold buffers were not built again,
and the cell count fell by 1,708.

Stacked SRAMs
=============

The detailed router left two M4 spacing violations, at (17.12, 200.16) and
(50.53, 200.16). Both lie at the pin edges where the upper transpose SRAM
pair stood on the lower one. The upper macro's first pin is 0.05 um above
its bottom edge, and the lower macro's M4 obstruction reached that edge.
The pairs now stand 1.08 um apart (bf19c52), which the rows' halo already
keeps free of cells, and R11 to R13 route with no violation.

Placed timing
=============

R11's placed worst slack was -136.6 ps, in the prediction unit's line
memory write buffer and its descriptor queue, away from the CCLM and DC
paths that had limited R07 to R10. The worst path holds a weak inverter on
17 fF of wire and an eight-bit ripple sum:

::

  Startpoint: u_pred/g_plane[1].u_plane.set_desc[0][23]$_SDFFE_PP0P_
  Endpoint: u_pred/g_plane[1].u_plane.u_lm.wb_right[11]$_SDFFE_PP0P_
     2   17.3   83.4  166.4 ^ u_pred/_106041_/Y (INVx1_ASAP7_75t_SL)
     3   17.2  139.9  500.8 ^ u_pred/_130013_/Y (OR3x1_ASAP7_75t_L)
     1    1.6   85.9  586.7 v u_pred/_144389_/CON (FAx1_ASAP7_75t_R)
     ...
                     -136.6   slack (VIOLATED)

Synthesis sizes each path for its own wire estimate, and the flow had no
setup repair before the tree, so the worst placed path moved between runs
with every change (-60.2 ps to -136.6 ps). A setup repair with ideal clocks
now follows detailed placement (``flow/place_repair.tcl``, 15eab61 and
3b590a4). It took R12's placed design from the same -136.6 ps to +3.5 ps,
TNS 0, in 101 s, removing 7,541 buffers and adding 5,205. The repair after
the tree then starts from a design that meets setup.

Routed timing ECO
=================

R12 routed with one hold miss at FF in the functional mode, -0.2 ps between
two registers of the transform's column pass, whose 10 ps margin from the
repair after the tree had been used up by the routed wires. A timing ECO
now runs on the routed database as a stage of its own, under the functional
constraints (``tools/eco_routed.tcl``, 3b590a4). It read -0.58 ps on its
own extraction, sized 58 cells and added 297 hold buffers up to its 2 ps
margin, routed the changed nets again to zero violations, and kept the
round: R13 holds +9.7 ps at FF in both modes, with setup unchanged.

Clock tree of R13
=================

``make clock-report`` on R13 gives a mean insertion delay of 338.8 ps at
SS with 37.9 ps of skew (268.7 ps and 25.0 ps at TT, 232.8 ps and 24.0 ps at
FF). The port registers lie within 18.0 ps of the mean in every corner and
mode, and the SRAM clock pins within 331.9 to 348.8 ps at SS. R11 had one
shift-mode port register at -27.6 ps at SS, over the tree's own 25 ps aim.

Whole sign-off on R13
=====================

The whole ``signoff run signoff/ilkley_cip.toml -j 8 --record`` ran on R13
(3b590a4) in both modes. Its verdicts:

==============  ======  =========================================================
Check           Result  Finding
==============  ======  =========================================================
size            FAIL    180,190 cells, above the 150,000 bar (listed)
electrical      FAIL    12 of 13: ``luma_rec_valid`` and ``luma_req_ready`` meet
                        logic with no buffer between
design, bench   PASS    the bench's runs took 44 s together on the loaded machine
structure       PASS    nine listed unread AHB inputs
placement       PASS    4 of 4
grid, macros    PASS    7 of 7, 11 of 11
crossings       PASS    8 of 8
coverage        PASS    5 of 1,579 points not reached
equiv           PASS    6 of 6
gatesim         PASS    24 of 24
parasitics      PASS    3 of 3
slack, corners  PASS    45 of 45, 11 of 11, every mode and corner
power           PASS    4 of 4
mutants         PASS    26 of 30 in the whole draw, 15 of 20 in the control draw
drc             PASS    3 of 3 on 185 of 925 windows
rtl             PASS    7 of 7
exceptions      PASS    3 of 3
constrained     PASS    19 of 19
sdc, clocks     PASS    21 of 21, 16 of 16
ir              PASS    2 of 2, static drop within 2% on each rail
lvs             PASS    7 of 7, wires traced to the cells' pins (no device deck)
routing         PASS    5 of 5
goals           PASS    1 of 1
==============  ======  =========================================================

The electrical miss came from the placement repair of 15eab61: it had
taken the two ports' buffers out. R14 (6b00dbd) holds every cell on a port
net through that repair. Placed setup is then -21.2 ps (TNS -0.2 ns on 29
endpoints), within the -50 ps bound, and the routed design meets setup and
hold in both modes.

Nine mutants survive the bench: four in the whole draw (a coefficient table
bit of the transform, a reset term of a FIFO row's clock gate, the
scheduler's offer condition and a reset term of the luma sequencer's clock
gate) and five in the control draw. They pass sign-off's bar and are listed
as open, since each should get a test that catches it.

Whole sign-off on R14
=====================

R14 was built again from 5bd3d06, whose design files are those of 6b00dbd,
at 4 threads, and gave the same cells and the same flow figures. The whole
``signoff run signoff/ilkley_cip.toml -j 8 --record`` then ran on it in
both modes (2 h 51 min) and ended in SIGNOFF OPEN, with 27 checks passed
and only the listed size open:

::

  OPEN  size         1 of 2 items passed, 115 s
          fail cells: 1.8019e+05 cells (at most 1.5e+05), buffers and ties aside
  PASS  electrical   13 of 13 items passed, 3982 s
  PASS  slack        45 of 45 items passed, 4024 s
  PASS  drc          3 of 3 items passed, 5448 s
  PASS  routing      5 of 5 items passed, 10221 s
  figures: bench_ctu_cycles=5387 synth_cells=1.8085e+05 cell_area_um2=37025
    power_mw=120.37 setup_slack_ns=0.006816 hold_slack_ns=0.008963
  SIGNOFF OPEN ilkley_cip (not signed off): 27 passed; open: size; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's own figures on R14 agree with the flow's: worst setup
+6.8 ps at SS in the functional mode (``chroma_cr_ready`` into the
prediction scheduler), worst hold +9.0 ps. The core clock's port registers
lie within 13.9 ps of their mean arrival of 341.3 ps at SS, and the clock
slew is at most 28.3 ps at TT. The static drop is 0.62% on VDD and 0.85% on
VSS. The deck ran on 185 of the die's 925 windows, as in R13. The bench's
runs took 45 s together while other runs shared the machine.

Mutants
=======

Sign-off's draw left nine mutants alive on R13 and R14. The sequencing case
file (9a37c02) now catches three of them: the prediction unit's busy term
of one plane, the restart of a delayed line memory read, and the link's
flag for the beat behind a waiting header. A run of ``--only
lock,design,bench,mutants`` with it caught 26 of 30 in the whole draw and 18
of 20 in the control draw. The other six stay listed, and no test was
found for them within what the specification states:

==========================================  ==============================================
Mutant                                      Why no test exposes it
==========================================  ==============================================
transform coefficient table, entry 121      read only for a 512-point pass, which the
                                            header cannot give (``log2h_m2`` is 0 to 4)
reset term of a receiver FIFO row's gate    the row has no reset value and is read only
                                            after a write; only power changes
prediction scheduler's offer condition      the offer cannot change plane while the core
                                            is not ready, since the core holds a job of
                                            the plane that is in flight
reset term of the luma sequencer's gate     the gate is then always open; only power
                                            changes
luma neighbour group 9 beat select          needs a TB 32 wide with 12 or 28 samples
                                            above-right, which picture sizes that are
                                            multiples of 8 never give
luma neighbour group 18 upper half          written only for samples above-right of a TB
                                            64 wide, which lie in a later unit
==========================================  ==============================================

Not checked here
================

The mutant figures with the sequencing case file come from a run of
``--only lock,design,bench,mutants``, not from the whole sign-off, which
ran before that file existed. The flow's figures above come from its own
timer, with the derates of the constraints, and the SRAMs' typical-only
views make every figure that passes through an SRAM an estimate.
