=====================================
B1 to B6 metal-only respin B0 on A0
=====================================

B0 was built from A0's routed database of R16 (``6_final.odb``), whose
setup at SS reads +32.8 ps and hold at SS +23.8 ps in the ECO session's own
timing from extracted parasitics (R16's flow figures are +42.0 ps and, at
FF, +9.4 ps). Each change is a layout session of its own
(``flow/eco.tcl`` with ``flow/eco_change1.tcl`` and
``flow/eco_change2.tcl``) that connects free spare cells on V1 and above and
routes the nets that it touched. No cell was added, moved or resized, and
the detailed router ended every run with no violation. B1 to B5 differ only
in the change scripts, all with ``THREADS=3``. B6 (section 5) changed the
Change 1 patch and the Change 2 script and ran with ``THREADS=4``.

1 Cells and nets
================

The table gives the spares that each change took in the final run (B5) and
the nets that its session routed again.

=======  ======================================  ====  ==============  ======
Change   Spares                                  Flop  Farthest (um)   Nets
=======  ======================================  ====  ==============  ======
1        5 AO22, 3 INV, 2 NOR2, 1 NAND2          none  23.2            24
2        2 AO22, 7 NAND2, 1 NOR2                 1     23.4            25
=======  ======================================  ====  ==============  ======

Change 1 changes the grant at three roots: ``grant[0]``, and the header
select of the Cb and Cr loops. The luma header select follows the changed
grant in A0's netlist, so it was left as it is. Change 2's flop is
``spare_60_13``, 10.9 um from ``STATUS``, on clock leaf
``clknet_leaf_100`` and scan chain 3. The nets of both changes were found
by their function in A0's netlist (``make b0-signals``): the two halves of
each chroma loop's ``luma_clear``, the luma request, ``group``, the grant
and header select roots, the core reset, the receiver's header load and
``LAST_TB``'s CU fields.

2 Timing of the grant path
==========================

The first script (B1) ANDed the luma request with the favour term in three
gates ahead of the changed signals, and the grant path then missed by 67 ps:

::

  u_coef_rx/_15116_/Y (AO331x1_ASAP7_75t_SL)    668.0   the luma request
  spare_40_16/Y (NOR2x1_ASAP7_75t_R)            695.0
  spare_40_15/Y (NAND2x1_ASAP7_75t_R)           728.2
  spare_40_18/Y (INVx1_ASAP7_75t_R)             789.1
  spare_40_1/Y (AO22x1_ASAP7_75t_R)             864.1   grant[0]
  u_coef_rx/_15572_/Y (AO22x1_ASAP7_75t_SL)     892.8   header select
  spare_40_8/Y (AO22x1_ASAP7_75t_R)             952.9   header select again
  ...
  u_coef_rx/u_itx_arb.job_data[32]$_DFFE_PP_/D  1325.6  -67.1 ps

Each changed signal now takes the request and the favour term in one AO22
(``X | request & favour`` or ``X & ~(request & favour)``), so the request
passes one added gate, and a root that already reads a changed signal is
not changed twice (B2, +8.8 ps). The cut AO22s take the spares beside the
arbiter before the favour term's gates (B5). B3 built the favour term from
NAND gates on A0's weakest stall inverter and missed by 3.7 ps. B4 ran a
script fault that drove a register's output and was discarded.

The table gives setup at SS in the functional mode, from the ECO session's
extraction, for the whole design (ECO session) and for the changed paths
(``flow/eco_paths.tcl`` on each ``6_final.odb`` with its SPEF).

=======================================  =========  =========
Figure (ps)                              A0 (R16)   B0 (B5)
=======================================  =========  =========
setup WNS, func, SS                      +32.8      +9.0
hold WNS, func, SS                       +23.8      +23.8
any path to the grant registers          +186.9     +70.9
any path to the job register             +132.9     +9.0
last grant to any path                   +283.5     +198.2
stall flags to any path                  +368.6     +126.2
any path to ``STATUS``                   +466.5     +401.3
``STATUS`` to any path                   +601.0     +600.9
``LAST_TB`` to any path                  +612.0     +486.8
=======================================  =========  =========

The worst B5 path runs from the link's beat loop through ``luma_clear``,
the favour term and the Cr header select's AO22, which drives nine loads,
to ``job_data[32]``.

3 Equivalence
=============

Sign-off's equivalence check (``signoff run signoff/ilkley_cip_b0.toml
--only equiv``, run ``build/signoff/b0-equiv``) passed ports, outputs (275
of 275), clocks, resets and macro inputs, and failed registers: 367 of
47,663 next states differ from the patched synthesis. Every one of them is
in the receiver behind the grant (the luma and Cr job FIFOs, the wait
queues, ``job_data``, ``remaining``). The STATUS bit and the new load flop
were proved.

The difference lies in states that the arbiter never reaches. The round
robin is a ``unique case`` on ``last_grant``, so synthesis may give any
grant where more than one of its bits is set, and A0's synthesis and the
patched synthesis chose differently there. A random simulation of both
netlists from equal register values (a scratch script, not kept) found the
same registers apart with ``last_grant`` free, and none of them apart with
``last_grant`` one-hot, as its reset value and every load keep it. The
check compares next states from any matching state, so a change to a
netlist whose don't-care choices differ from a new synthesis cannot pass it.
The equivalence tool, run from the reset with the RTL's unknowns taken as
don't-cares, was stopped after 37 minutes without an answer to free memory
for the other checks, so no proof of Change 1 exists yet. Section 5 gives
the fix.

4 Frozen layout and sign-off
============================

The frozen check (run ``build/signoff/b0-r3``) passed placement, base
layers, pins, pin order and outline, and failed ``layer/M1`` with 48
changes, each a new ``VIA12`` at a pin of a rewired net (first:
``eco_change1_1`` at 109.647, 13.995). Signal wires stay on M2 and above, but
sign-off counts a V1 via, whose lower enclosure is M1, among M1's shapes, so
the configuration's ``layers = ["M1"]`` refuses every V1 connection that the
respin is allowed. It needs a decision: an ``except`` for the rewired nets'
V1 vias, or M1 left out of ``layers``.

Sign-off's timing sessions of that run read, in the functional mode, setup
+23.8 ps at SS and hold +8.7 ps at FF (R16: +42.0 and +9.4 ps), and in
the shift mode setup +280.9 ps at SS. slack passed 45 of 45 items and
electrical 13 of 13.

Not run: the whole B0 sign-off (not asked for), and drc, lvs, antenna and
ir, which the respin's rewiring could touch. The bench patches of both
changes were not in the checkout, so ``build/b0/src`` holds the RTL and
model patches only and the B0 bench was not run.

The final-layout check stands in for the frozen M1 item. Run on B5's DEF
(``make final-checks AS_BUILT=1 FINAL_DEF=build/b0/views/6_final.def``, at
6b9513e) it passed every item, with ``signal-layers pass 0 M1 wires among
4773123 signal wires and vias, in 0 nets``, the same outline, SLVT share,
pin edges and chains as A0.

5 Round robin as built, and Change 2 in eight gates (B6)
=========================================================

A0's RTL writes the round robin as a ``unique case`` on ``last_grant``, so
each synthesis may grant as it likes where bits 0 and 1 are both set. B0
keeps A0's gates, and the patched synthesis had filled that state
differently. A0's routed netlist was simulated with ``last_grant[1:0]``
held at 11 and ``group`` low, from random values on every other register (a
scratch script on the netlist reader of ``flow/eco_nets.py``, not kept).
Its grant was the same function of the request in all 4,096 samples, and
is given in the table. ``last_grant[2]`` is read by no gate and is not in
the netlist.

============  ==========================
Request       A0's grant at 11
============  ==========================
none          none
luma          luma
Cb            Cb
luma, Cb      luma
Cr            Cr
Cr and any    Cr
============  ==========================

That is the order of the arm for ``last_grant[1]``: Cr, then luma, then Cb.
``eco/change1_arbiter.patch`` now writes the round robin as a plain
priority case that tests ``last_grant[1]`` first, and the model's
``transform_grant`` takes the same order, so both describe what B0's gates
do. Reset and every load keep ``last_grant`` one-hot, so no behaviour that
can be seen changed, and the specification's text stands. The patched
model's self-test passed 280 of 280 checks.

Change 2 took ten gates in B5, with two NAND2 gates for each size test and
a third to join them. One AO22 now gives both tests,
``(b34 & (b33 | b32)) | (b37 & (b36 | b35))``, from the two NAND2 gates that
form the ORs of the low code bits, so the change takes eight gates and the
flop. The spare set holds NAND2, NOR2, INV, AO22, BUF and scan flops, and
no OAI or AOI cell. Change 1 took the same 11 spares as in B5. The table
gives Change 2's spares in B6.

=======  ======================================  ====  ==============  ======
Change   Spares                                  Flop  Farthest (um)   Nets
=======  ======================================  ====  ==============  ======
2        3 AO22, 4 NAND2, 1 NOR2                 1     10.9            21
=======  ======================================  ====  ==============  ======

Sign-off's equivalence check on B6 passed every register. Its first run
(``b0-equiv2``) failed only because the pending row for the registers
matched nothing, and with the row removed the second passed:

::

  PASS  equiv        6 of 6 items passed, 155 s
          note: compared only with scan_en = 0

The table compares B5 and B6. The path figures come from ``make b0-paths``
at SS, the sign-off figures from the runs named in the last column.

=======================================  =========  =========  ==================
Figure                                   B5         B6         B6 run
=======================================  =========  =========  ==================
equivalence, registers                   367 differ pass       ``b0-equiv3``
Change 2 gates, besides the flop         10         8          ECO session
nets rerouted, by sign-off               51         46         ``b0-frozen2``
frozen ``layer/M1`` changes              48         44         ``b0-frozen2``
setup, func, SS, by sign-off              +23.8 ps   +23.8 ps   ``b0-timing3``
hold, FF, by sign-off                    +8.7 ps    +8.7 ps    ``b0-timing3``
setup, shift, SS, by sign-off            +280.9 ps  +280.9 ps  ``b0-timing3``
any path to the job register             +9.0 ps    +9.0 ps    ``b0-paths``
any path to ``STATUS``                   +401.3 ps  +400.2 ps  ``b0-paths``
``LAST_TB`` to any path                  +486.8 ps  +567.4 ps  ``b0-paths``
=======================================  =========  =========  ==================

Sign-off 1.6d, run again on B6 (``--only frozen``, run ``b0-frozen2``),
still counts each new V1 via as an M1 shape. It passed placement, base
layers, pins, pin order and outline, and listed 44 changes on M1, the five
that it prints each a new ``VIA12`` at a rewired pin. The pending row
stays. The final-layout check on B6's DEF (``make b0-final-checks
AS_BUILT=1``) passed every item, with ``signal-layers pass 0 M1 wires among
4773045 signal wires and vias, in 0 nets``.

Sign-off's slack and electrical checks were first run apart (``b0-slack2``,
``b0-electrical2``) while a whole sign-off of A0 held most of the
machine's memory, and the kernel ended one timing session of each
(``openroad exited with -9: no output``). Run again together at ``-j 2``
(``b0-timing3``), slack passed 45 of 45 items and electrical 13 of 13.

B0's own checks all passed on B6, each run alone with ``AS_BUILT=1``. The
table lists them.

=========================  ================================================================
Check                      Result on B6
=========================  ================================================================
``b0-xcheck``              520 core and 207 fabric samples, 0 unknown, 0 wrong in reset
``b0-gate-check``          4 of 4 runs with ``BENCH PASS`` and ``GATES PASS``, 1,110 gates
``b0-scan-check-final``    9 chains, 0 mismatches
``b0-clock-report``        349.9 ps mean insertion and 39.9 ps skew at SS, ports +21.2 ps
``b0-final-checks``        every item, 0 M1 wires
=========================  ================================================================

The equivalence tool's check of B0 (``make b0-equivalence``) first ended
without an answer. Section 6 gives the cause and the fix, after which it
passed and joined B0's own checks.

Not run on B6: the whole B0 sign-off, and with it the full bench on the
patched RTL, drc, lvs, antenna and ir. The bench ran on the patched RTL
only inside the clock gate check's four runs.

6 Equivalence of the routed netlist (B6)
========================================

``make b0-equivalence`` compares B0's routed netlist with the patched RTL
in the form of A0's check, guided by the stages of the patched synthesis.
Its first run on B6 ended without an answer after 525 s (exit 2). The
tool found no partner for 1,298 registers of the reference, left bit 0 of
``STATUS`` undecided one cycle on, and asked for the reset to be named. A
run with both resets named and held for eight cycles was ended by signal 9
after 41 minutes, while the machine's memory was short.

Most registers without a partner are bits that synthesis removes because
nothing reads them (1,907 in the patched synthesis's register record), as
they are in A0's check. The one that mattered is Change 2's
load flop ``header_loaded``, which feeds bit 0 of ``STATUS``. The patched
synthesis gives it a cell of its own, and the stages that guide the tool
name that cell. In B0 the flop is the spare ``spare_60_13``, whose name
matches nothing in them, so the tool found no partner for it and no
relation between the registers behind ``STATUS``.

The copy of the netlist that the check compares now gives that spare flop
the name that the patched synthesis gave the register. The target finds
the pair itself: the registers that the patched synthesis keeps and A0's
does not, and the spare flops named in the ECO sessions' logs. It fails
unless there is one of each, or none of either. The name is only a guide,
because the tool compares free registers and proves every pairing. The
database, the hand-off netlist and the frozen comparison keep the name
``spare_60_13``.

The table compares the two runs, each at four threads.

==================================  ====================  ====================
Figure                              first run             flop named
==================================  ====================  ====================
verdict                             no answer (exit 2)    equivalent (exit 0)
compare points decided              0 of 4,721            4,721 of 4,721
outputs, register inputs, macros    275, 3,312, 1,134     275, 3,312, 1,134
time of the tool                    525 s                 128 s
peak memory of the tool             7.8 GB                7.8 GB
==================================  ====================  ====================

The passing run made the whole target in 133 s, with the routed database's
export and the reference. This build folder's A0 stamps predate the current
synthesis script, so make was given ``-o`` on B6's final database and the
patched synthesis, which keeps it from rebuilding A0 and B0. A clean build
of ``make signoff`` builds both first.

The same comparison was run once on a bad input, a copy of the compared
netlist with Change 2's NOR2 (``spare_60_20``, which forms the set term)
swapped for an OR2. It ended without an answer after 873 s (exit 2), with
1,296 registers without a partner, so the target fails on it, because
only a proof passes. A second copy gave the register's name to an unused
spare flop (``spare_60_7``) and left ``spare_60_13`` as it is. That run also
ended without an answer, after 640 s (exit 2), so a name that points at
the wrong flop is not taken on trust.

The check holds the scan enable low and leaves the scan outputs out, so
scan mode is not compared by it, and it does not judge glitches or
crossings, as in A0's check. B0's scan shift run through every chain
covers the chains, and sign-off's crossing check the crossings.

7 Whole sign-off of B0 (B7)
===========================

B7 is ``make signoff-b0 THREADS=8`` at 5561219 in the build folder of R17,
whose A0 layout make took as it stood, since nothing that A0's stages read
had changed. It built B0 from A0's routed database, ran the whole sign-off
of ``signoff/ilkley_cip_b0.toml`` and then B0's own checks. Its ECO stages
gave B6's log lines, netlist and DEF byte for byte.

A first start at d5121d4 failed the bench's cases run, because
the luma favour case files come with Change 1 and lie only in the patched
copy of the tests, while the bench runs from the project's root and read
``tests/cases``. The bench now takes the folder from ``+cases``, which B0's
design description sets to the patched copy (5561219), and that run was
stopped after its bench and started again.

The run ended with SIGNOFF FAIL on the record check alone, besides the
frozen M1 item that ``signoff/pending`` lists as a fault of the command.

::

  OPEN  frozen       5 of 6 items passed, 1423 s
          fail layer/M1: 44 changes: _092_ (VIA12 new at 157.653 13.923), ...
  PASS  goals        6 of 6 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for ilkley_cip_b0: run once with --record, and commit it
  SIGNOFF FAIL ilkley_cip_b0 (not signed off): 28 passed; failed: record; open: frozen; not applicable: antenna, rebuilt, levels, faults

The record file held no row for B0, since no B0 run had recorded its
figures. Every other check passed. The table gives B7's figures beside
R17's, from the same build folder.

==============================  ===================  ===================
Figure                          A0 (R17)             B0 (B7)
==============================  ===================  ===================
setup, func, SS                 +45.7 ps             +23.8 ps
setup, shift, SS                +280.7 ps            +280.9 ps
hold, both modes, FF            +8.7 ps              +8.7 ps
clock skew, port skew           39.0 ps, 22.2 ps     39.0 ps, 22.2 ps
logic cells, by sign-off        180,189              179,828
cells added, moved, removed     n/a                  0, 0, 0
nets rerouted                   n/a                  46
wire                            1.908 m              1.909 m
power                           120.6 mW             120.6 mW
static IR drop                  0.62%                0.62%
DRC, LVS, routing               pass                 pass
mutants, whole and control      26 of 30, 18 of 20   28 of 30, 18 of 20
coverage, lines and branches    99.7%, 99.6%         99.7%, 99.6%
``bench_ctu_cycles``            5,387                5,387
==============================  ===================  ===================

The logic cell count of B0 is that of the patched synthesis, which
sign-off's size check counts, so it is not A0's count plus the spares.
B0's own checks ran after the sign-off command, each on B7's views.

B0's six own checks all passed after the sign-off command.

::

  own check b0-xcheck: pass
  own check b0-gate-check: pass
  own check b0-scan-check-final: pass
  own check b0-clock-report: pass
  own check b0-final-checks: pass
  own check b0-frozen-m1: pass
  shift  SS   47913   331.2   349.9   371.1   39.9      10   348.5   361.1   18374   +21.2      71.9    none
  signal-layers pass 0 M1 wires among 4773045 signal wires and vias, in 0 nets
  frozen_m1: V1 vias with an M1 enclosure: 764201 before, 764220 after, 102 added, 83 removed
  frozen_m1: vias whose M1 enclosure leaves its pin's M1: 0
  frozen_m1: PASS, the M1 mask is unchanged

The own check list of 5561219 did not yet hold ``b0-equivalence``, which
was added after the run. B7's routed netlist and DEF are byte for byte
B6's, whose netlist the equivalence tool proved equal to the patched RTL
(section 6), so that proof covers B7, although it did not run within B7. A run with ``--record`` on the checks
that give the main figures was started after B7. Its bench, size,
placement, slack (45 of 45), power, exceptions and constrained checks
passed with B7's figures, but its routing check had not ended when this
record was written, so ``runs/signoff.csv`` still holds no row for B0 and
the next whole run of B0 will fail its record check until one is
committed.

8 Frozen M1 with the rewired nets excepted
==========================================

Section 4 left a choice for the frozen ``layer/M1`` item: an ``except``
for the rewired nets, or M1 left out of ``layers``. Until now the item
stood in ``signoff/pending`` as a fault of the command. It is now settled
in the configuration, with M1 kept among the frozen layers. The sign-off
command counts the M1 enclosure of every V1 via that the respin adds as an
M1 change of its net, and its ``except`` list names the changes that a
metal-only respin is allowed to make.

``flow/frozen_m1.py`` now also lists the nets whose V1 vias differ between
A0's and B0's routed DEF. On B7 over R17 it lists 45 nets, among them
every ``eco_change1_*`` and ``eco_change2_*`` net, the tie nets of the
spare clusters that gave up inputs, and the receiver and register nets
that the changes tap. These are the configuration's ``frozen.except``, less
``spare_60_13_scan``. A first run with all 45 (``signoff run
signoff/ilkley_cip_b0.toml --only frozen``, on B7's views) failed for that
one name alone, because sign-off found no change on it.

::

  FAIL  frozen       6 of 7 items passed, 292 s
          fail listed: 1 frozen.except names that match no change: spare_60_13_scan
          note: layer/M1: frozen.except allows 44 changes

With the 44 that sign-off counts, the same run passed every item.

::

  PASS  frozen       7 of 7 items passed, 342 s
          note: layer/M1: frozen.except allows 44 changes

M1 on every other net stays under sign-off's check. On the 44 excepted
nets, the own check ``b0-frozen-m1`` holds the M1 mask: each of the 102
added and 83 removed V1 vias has its M1 enclosure inside its cell pin's M1,
and no M1 wire changes. A rebuild that renames a net, or a change that
touches another net, fails the frozen check, since an excepted name then
matches nothing or the new net's via is counted. The ``tool:`` row of the
frozen item has left ``signoff/pending``.

9 Record of B0's figures
========================

The run with ``--record`` was started again on B7's views, from a checkout
of a8f6ec4 (``signoff run signoff/ilkley_cip_b0.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions -j 8``), on
an otherwise quiet machine. It passed every check that it ran and wrote
B0's 14 figures into ``runs/signoff.csv``, which is the command's output and
is committed as written. Its bench ran on the patched copy of the bench at
that commit, which holds the long side extension case file.

::

  PASS  slack        45 of 45 items passed, 1646 s
  PASS  power        4 of 4 items passed, 1757 s
  PASS  exceptions   3 of 3 items passed, 4355 s
  PASS  constrained  19 of 19 items passed, 4356 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_ctu_cycles=5387 synth_cells=1.8034e+05 ... setup_slack_ns=0.023757 hold_slack_ns=0.008731 ...

The run took 92 minutes, most of it in the constraints audit and the
routing check's tiles, which waited for it.
