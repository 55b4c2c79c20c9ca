=================================
Ilkley-CIP specification
=================================

.. sectnum::

Ilkley-CIP is the 4:4:4 chroma intra prediction and joint residual partition
of a professional VVC decoder. It receives dequantized coefficients from
entropy decoding, runs one shared inverse transform for the Cb, Cr and luma
residuals, applies the joint Cb-Cr residual rules and inverse ACT, predicts
Cb and Cr, reconstructs them and sends them to the loop filters. Luma
prediction and reconstruction belong to a neighbouring partition, which
returns reconstructed luma on request for cross-component prediction. The
decoder holds one instance. The block is built in ASAP7 for 1.0 GHz at the
slow corner and is to be respun metal-only as revision B0.

The ports, the TB header, the register map and the reset behaviour are
specified in the document Ilkley-CIP interface and register map. The
bit-level function of every unit is specified in the document Ilkley-CIP
bit-level function, which belongs to this specification.

Scope
=====

The block implements the function that the requirements name: DCT-II
residuals with zero-out, joint Cb-Cr, inverse ACT, and chroma prediction by
planar, DC, angular and CCLM. The standard's other residual and prediction
tools for chroma are outside it. These are transform skip, the other
transform types of multiple transform selection, the low-frequency
non-separable transform, chroma BDPCM and, in 4:4:4 single tree, matrix
intra prediction that chroma takes over from a luma CU. The TB header has no
field for them, so a stream that uses them must be decoded elsewhere.
Neighbour availability assumes one slice and one tile per picture and entropy
coding synchronization switched off.

Data flow
=========

Data flows from west to east. Coefficients enter at the west edge, pass
through the shared transform in the middle of the die, and leave either as
luma residual at the north edge or, after prediction and reconstruction, as
reconstructed chroma at the east edge. The units are listed below in the
order of the data flow.

=================  ====================================================  ==========================
Unit               Function                                              Rate
=================  ====================================================  ==========================
``coef_rx``        link register, header decode, a job FIFO and a        4 coefficients per cycle
                   coefficient FIFO per loop, chroma header streams
``seq_dep``        transform eligibility per loop, stall flags           one decision per cycle
``itx_arb``        round-robin grant among eligible loops                one TB per grant
``itx``            DCT-II 4 to 64 points, column pass, transpose,        ``LANES`` = 4 samples per
                   row pass, joint Cb-Cr expansion                       pass per cycle
``itx_tpose``      four 256x64 SRAM slots in ping-pong                   one word written and one
                                                                         read per cycle
``act_inv``        inverse YCgCo-R of ACT CUs                            4 samples per cycle
``pred``           two chroma loops on one prediction core, reference    4 samples per cycle
                   registers, availability, substitution
``pred_core``      planar, DC, angular with wide angles, PDPC, CCLM      4 samples per cycle
``seq_luma``       luma requests, luma neighbours for CCLM               one request per CCLM TB
``recon``          prediction plus residual, clip, reference write,      4 samples per cycle and
                   chroma output                                         group
``nbr_mem``        line memory of Cb, Cr and luma, 4,096 samples wide    one read and one write per
                                                                         cycle and plane
``regs``           AHB-Lite slave, register crossing, register file      one access at a time
=================  ====================================================  ==========================

A TB that needs the transform is a coded TB or any TB of an ACT CU. Such a TB
waits in its loop's FIFO until the arbiter grants it the transform. The
transform streams its residual to the luma residual port or to the chroma
loop of its plane. A joint Cb-Cr residual is transformed once and then
expanded into both chroma loops, because the standard applies the copy, sign
and halving to the residual and not to the coefficients. Each chroma loop
takes its TBs in stream order, predicts each one from its neighbours,
reconstructs it and sends it east.

Coefficient order
-----------------

Coefficients cross the link column by column, so that the column pass, which
the standard runs first, can start as soon as the first column of a TB is in.
The column pass stages one column of at most 32 coefficients and produces four
vertically adjacent outputs per cycle. Its intermediate samples go to the
transpose memory as 64-bit words of four vertically adjacent samples. The row
pass reads the 32 words of four rows, stages them (4 rows of 32 samples,
2,048 bits, double buffered) and produces four horizontally adjacent outputs
per cycle. Row pass reads therefore keep pace with its outputs at every size.

TBs of 4x4 and 8x8 are transposed in registers, which shortens the loop
latency of small TBs.

A pass of 8 points and more reduces its Booth products in three adder
stages. A 4-point pass takes a short path of one stage, since its
coefficients 64, 83 and 36 need only shifted copies of the inputs. A
4-point pass waits while a longer transform is still in its first two
stages, so that it never overtakes it. This costs at most two cycles when a
4x4 TB follows a larger one.

Transform schedule
------------------

Each transpose SRAM holds one slot of 1,024 intermediate samples (one 32x32
intermediate). The column pass of a TB writes one slot while the row pass of
the previous TB reads another. A 64-row TB with zero-out needs 64 x 32
intermediate samples and therefore two slots.

The three column passes of an ACT transform unit go to three slots. The three
row passes then run interleaved row by row, so that ``act_inv`` holds only a
row of Y and Cg residuals. The column passes of the next transform unit use
the fourth slot. The largest ACT TB is 32x32, because the standard limits
the transform size to 32 when ACT is enabled. Its schedule is 3 x 256 cycles
of column passes followed by 3 x 256 cycles of interleaved row passes, of
which 256 overlap the next unit's first column pass. A 4x4 ACT transform unit
runs the row passes of its first two components as their coefficients
arrive, and holds their 32 residuals, so that only the third row pass follows
the unit's last coefficient.

The chroma loops predict the Cb TB of a transform unit before its Cr TB on
their shared core, and their residual buffers hold only a few beats. The Cr
residual of a joint Cb-Cr or ACT transform unit is therefore offered on
``cr_res`` only after the last beat of its Cb residual has left on
``cb_res``, and the unit's Cb residual never waits for ``cr_res``.

A joint TB passes the column pass once, and its row pass runs twice from the
same slots or staging fill. The first run sends the Cb residual and the second
the Cr residual, each after the joint rule for its own plane. The Cb residual
leaves first in every mode, also in mode 3, where the coded TB is the Cr TB.
The slots are released after the second run, so a joint 64x64 TB takes two
row-pass times, 2,048 cycles.

In an ACT transform unit the last row pass of each row group sends G on
``luma_res`` and B on ``cb_res`` together, since the luma partition takes its
residuals independently of the chroma loops. R is parked and streamed on
``cr_res`` after the last B beat, one beat per cycle. The table below gives
where R is parked.

======================  ==========================================  ==================
ACT TB                  R is parked in                              Capacity
======================  ==========================================  ==================
larger than 8x8         the slot of the last coded component,       one TB per slot
                        over the rows that its row pass has read
8x8 or smaller          a half of the ``act_inv`` buffer            two TBs
no component coded      no storage, since R is zero                 any number
======================  ==========================================  ==================

R is written one word of four residuals per beat in raster order, which never
reaches a word that the row pass has still to read. The slot or buffer half
is released when the R stream has read it, so the fourth slot stays free for
the next unit's column passes. A 32x32 R stream takes 256 cycles and overlaps
the next unit's column passes. A unit whose storage is still held by an
earlier R waits before its first residual beat, so that the B residual of a
unit, once started, never waits for ``cr_res``. The R residual of a 4x4 ACT
transform unit leaves 4 cycles after its last B beat.

Transform arbitration
---------------------

Three loops (luma, Cb, Cr) contend for the transform. The arbiter grants it
round-robin among the loops whose head TB is eligible. A TB is eligible only
when its residual can drain without a later grant.

* A luma TB is always eligible. Its residual drains to the luma partition,
  which accepts residuals at the transform's rate.
* A chroma TB is eligible when every luma TB ahead of the latest CCLM TB of
  its loop (coded or not) has been granted. A CCLM TB's prediction needs the
  co-located luma, which the luma partition reconstructs from those
  residuals, and the loop cannot pass the CCLM TB before it.
* A chroma TB is also held until every earlier TB of the other chroma loop
  that needs the transform has been granted. The two loops share one
  prediction core, which predicts one TB at a time, and the luma partition
  answers their CCLM requests in order, so the loops take their TBs in the
  merged stream order (Cb k, Cr k, Cb k+1).
* A joint Cb-Cr TB is also held until every earlier luma TB has been
  granted. Its residual enters both chroma loops, so both must have reached
  it.
* An ACT transform unit is granted as one job, led by its luma TB, once no
  earlier chroma TB waits for the transform. The arbiter stays locked to the
  unit until its Cr component has been streamed, and its chroma TBs are
  never granted alone.

The transform returns residuals in grant order and the chroma loops take
their TBs in the merged stream order, so a chroma TB may only be granted once
everything that either loop consumes before it has been granted. Chroma TBs
are therefore granted in their merged stream order, and luma TBs may overtake
them. The rules are kept as exact counts of the earlier jobs still waiting,
set when a header arrives and decremented at each grant.

With these rules every granted residual drains, because each chroma TB only
waits for chroma TBs earlier in the merged stream order and for luma
reconstruction, and neither of those waits for a later grant. Each loop's
stall flag is set while its head TB waits and is not granted, and counts
into the loop's stall counter.

Neighbour storage
-----------------

The standard decodes a picture in a tree order (CTUs in raster order, then
quadtree, binary and ternary splits). In such an order every picture column is
reconstructed from top to bottom, every row from left to right and every
diagonal from top-left to bottom-right. A TB's above row is therefore the most
recently reconstructed sample of each column, its left column the most recent
sample of each row and its top-left corner the most recent sample on its
diagonal. The block keeps exactly these per plane.

==================  ===========================  ====================================
Store               Content                      Place
==================  ===========================  ====================================
above row           latest sample per column,    ``nbr_mem``, two 256x128 SRAMs per
                    4,096 columns                plane, 8 samples per word
left column         latest sample per row of     reference registers
                    the CTU row, 128 rows
corner              latest sample per diagonal   reference registers
                    in reach of the CTU
reference set       the current TB's 2W + 2H +   reference registers, written by
                    1 samples                    ``recon`` in the cycle of the add
==================  ===========================  ====================================

The line memory is written a whole word at a time with a TB's bottom row,
after the word has been read for the TB's own above references. ``recon``
writes each reconstructed sample directly into the next TB's reference set,
so that a dependent TB does not wait for the line memory.

Cross-component prediction reads luma neighbours. Luma inside the current
64x64 unit and luma to its left come from the luma partition on request.
Luma above the current unit comes from the luma line memory, which holds the
bottom luma row of every completed unit. The block requests that row at each
unit's end, once both chroma loops have finished the unit.

The luma partition answers requests in order, so the chroma loops announce
their CCLM TBs in the merged stream order (Cb k, Cr k, Cb k+1), and a TB that
is not CCLM passes its turn. A CCLM TB is announced only after every earlier
64x64 unit has ended, and its luma above the unit is read only after every
bottom row requested before it has been written, whatever order the units of
a 128x128 CTU take. Every job, CCLM or not, enters the prediction core only
after every earlier TB of the other plane has been handed to the core, so
the core predicts TBs in the merged stream order. A TB therefore never holds
the core, while its residual or luma or its own group's ready is awaited,
ahead of an earlier TB of the other plane. A TB waits only for TBs earlier
in the merged order and for luma of earlier units, and none of those waits
for a later TB.

Throughput and latency
======================

The throughput target is 4,096 x 2,160 samples at 60 frames per second in
64x64 units. A frame holds 64 x 34 units, so a unit must take at most
7,659 cycles at 1.0 GHz. The specification's limit is 7,600 cycles. The table
gives the planned cycles per unit of the workloads that bound it.

========================================  ==========  ==========  ==========
Unit content                              LANES = 4   LANES = 3   LANES = 2
========================================  ==========  ==========  ==========
64x64 TBs with zero-out, three planes     3,072       4,096       6,144
4x4 TBs, single tree                      4,608       4,608       6,144
4x4 TBs, dual tree                        5,632       5,973       6,656
four 32x32 ACT CUs                        5,120       6,827       10,240
========================================  ==========  ==========  ==========

A 64x64 TB with zero-out needs 64 row outputs of 64 samples, 1,024 cycles at
four lanes, and three planes need 3,072. With 4x4 TBs a chroma loop starts a
TB at most every 4 + 14 = 18 cycles, which gives 256 x 18 = 4,608 cycles per
unit, with both chroma loops running side by side on the shared prediction
core. A dual-tree unit adds the luma tree first, 256 x 4 = 1,024 transform
cycles. An ACT CU of 32x32 takes 3 x 256 column cycles and 3 x 256 row cycles,
of which 256 overlap, so 1,280 cycles. ``LANES`` is therefore 4.

Three latency bounds hold, and each is checked by an assertion.

=====  ============================================================  =========
Bound  Interval                                                      Cycles
=====  ============================================================  =========
L1     a reconstructed sample's add, clip and write into the next    1
       TB's reference registers
L2     a TB's last reconstructed sample to the first predicted       14
       sample of a TB whose references include it
L3     a 4x4 TB's last coefficient accepted on the link to its last  16
       residual on the luma residual port, with the transform free
=====  ============================================================  =========

L3 is measured when the transform is free as the TB's coefficients arrive.
Waiting behind a larger TB counts in the throughput budget instead. For an
ACT CU, whose residual depends on all three components, L3 counts from the
CU's last coefficient. L1 is checked inside ``recon``. At the chroma port L2
shows as at most 15 cycles from a TB's last beat to the first beat of a
dependent TB, with the chroma port ready, the dependent TB's residual waiting
and its luma (for CCLM) delivered.

Neighbour partitions
--------------------

The throughput figure assumes the luma partition behaviour of the interface
specification: a request answered within 8 cycles of its rectangle being
reconstructed, one beat per cycle, single-tree luma reconstructed within 8
cycles of its last residual, dual-tree luma of a unit complete before its
chroma, and residuals accepted at one beat per cycle. A CCLM TB of 4x4 needs
about eight luma beats, so the two chroma loops of a 4x4 unit use at most 16
beats per 18 cycles of the luma return link.

Clocks, resets and test
=======================

``core_clk`` (1.0 GHz) runs every unit but the AHB slave. It enters at the
southwest corner, where the decoder's clock block sits. ``fabric_clk``
(400 MHz) runs the AHB slave and its half of the register crossing. The clocks
are asynchronous. The only signals that cross are the four-phase request and
acknowledge of the register crossing, whose address, write data and read
data are held stable while they are sampled, and each domain's reset state,
each through a two-stage synchronizer.

Every register is reset synchronously by its domain's reset, so that each
maps to a scan flop. The core reset is released through a two-stage reset
synchronizer, which ``test_mode`` bypasses. Each unit's clock is gated by its
busy signal and each register bank by its write enable. Every gate's enable
includes its domain's reset, so that a synchronous reset reaches every
register of an idle unit. Synchronizers and the logic that wakes a unit run
on ungated clocks.

Each reset must be held for at least 8 cycles of both clocks. The longest
chain that a reset must clear is the other domain's two-stage synchronizer
plus one cycle of the side that answers, about 3 cycles of the slower clock
(7.5 ns), which 8 cycles of ``fabric_clk`` (20 ns) cover with margin.

Scan has eight chains on ``core_clk`` and one on ``fabric_clk``, stitched by
location after placement. Clock gates take ``scan_en`` on their test enable,
and SRAM chip enables are low while ``scan_en`` is high.

The core clock tree starts with a trunk of ``BUFx24`` SLVT buffers, one
beside the pin and one every 150 um, that carries ``core_clk`` from the
southwest corner to the middle of the die on M6 and M7 at double width and
spacing. The tree is built from the trunk's end with SLVT buffers, which in
LVT gave 394 ps of insertion delay against the 350 ps target. The SRAM clock
pins are taken off the tree while it is built, and each then gets a buffer
of the same cell as the nearest leaf buffer, fed from that leaf's input
net, so that an SRAM is clocked with the registers around it. The routed
tree is measured at SS, TT and FF in both modes: mean insertion delay,
skew, the SRAMs' arrival and the port registers' spread from the mean.

Clock gates
-----------

The design holds 1,110 clock gates. A gated clock has a rising edge exactly
at those edges of its input clock that end a cycle in which the gate's
enable is high. Every enable is the OR of the functional term below, the
reset term of the gate's domain and ``scan_en``. The core reset term is the
reset synchronizer's output low. It rises with the assertion of
``core_rst_n`` and falls at the second ``core_clk`` edge after its release,
so every core gate also passes the first two edges after the release. With
``test_mode`` high the term follows ``core_rst_n``. The fabric reset term is ``fabric_rst_n``
low. A fabric reset opens no core gate, and a core reset does not open the
fabric gate. A gate whose input clock is itself gated runs only while that
clock runs.

The table gives each gate's functional term, with ``[*]`` standing for every
index of a generate loop.

================================================================  =====  ==============  ==============================================
Instance                                                          Count  Input clock     Functional term
================================================================  =====  ==============  ==============================================
``u_coef_rx.u_unit_gate``                                         1      ``core_clk``    receiver busy: a beat in the link register, a
                                                                                         job or coefficient FIFO head, a header in a
                                                                                         chroma header stream, a job beat offered to
                                                                                         the transform, or a stall flag set
``u_coef_rx.g_loop[*].u_job_fifo.u_queue.g_row[*].u_row.u_gate``  21     receiver        write of that job FIFO row
``u_coef_rx.g_loop[*].u_coef_fifo.g_row[*].u_row.u_gate``         48     receiver        write of that coefficient FIFO row
``u_coef_rx.u_cb_stream.u_fifo.g_row[*].u_row.u_gate``            8      receiver        write of that Cb header stream row
``u_coef_rx.u_cr_stream.u_fifo.g_row[*].u_row.u_gate``            8      receiver        write of that Cr header stream row
``u_itx.u_clock_gate``                                            1      ``core_clk``    a job beat offered to the transform, or the
                                                                                         transform busy in the previous cycle
``u_itx.u_col.g_fill[*].u_clock_gate``                            8      transform       a coefficient beat accepted into that fill
                                                                                         beat
``u_itx.u_col.u_compute_gate``                                    1      transform       a column moved into the compute register
``u_itx.u_stage.g_buffer[*].g_column[*].u_clock_gate``            64     transform       write of that staging word by the row loader
                                                                                         or the column pass
``u_itx.u_reorder.g_side[*].g_beat[*].g_half[*].u_clock_gate``    64     transform       write of that half beat
``u_itx.u_act_inv.g_entry[*].u_clock_gate``                       32     transform       write of that ACT buffer entry (Y, t or R)
``u_pred.u_gate``                                                 1      ``core_clk``    a chroma header or residual beat at the
                                                                                         predictor's input, or a plane, descriptor
                                                                                         queue, availability stage, ``recon`` or the
                                                                                         scheduler busy
``u_pred.g_plane[*].u_plane.u_edge.g_row[*].u_gate``              256    predictor       write of that left column row by a sample on a
                                                                                         TB's right edge
``u_pred.g_plane[*].u_plane.u_edge.g_diagonal[*].u_gate``         128    predictor       write of that corner by a capture at a
                                                                                         hand-off or by a sample in the last row of a
                                                                                         group of four rows
``u_pred.g_plane[*].u_plane.u_large.g_top[*].u_gate``             64     predictor       write of that above group by ``recon``, by a
                                                                                         line memory read or snoop, or by substitution
``u_pred.g_plane[*].u_plane.u_small.g_top[*].u_gate``             8      predictor       the same for the small reference set
``u_pred.g_plane[*].u_plane.u_large.g_left[*].u_gate``            256    predictor       write of that left position by ``recon``, by a
                                                                                         copy from the left column, or by substitution
``u_pred.g_plane[*].u_plane.u_small.g_left[*].u_gate``            32     predictor       the same for the small reference set
``u_pred.u_core.u_core_gate``                                     1      predictor       a job offered to the prediction core, or the
                                                                                         core busy
``u_pred.u_core.u_pipe_gate``                                     1      predictor       the core pipeline holds work and advances
``u_pred.u_core.u_refs.u_load_gate``                              1      predictor       a job accepted by the core
``u_pred.u_core.u_refs.g_group_gate[*].u_gate``                   32     predictor       a job accepted, or the extension writing that
                                                                                         group
``u_pred.u_core.u_dc.u_control_gate``                             1      predictor       a DC job accepted, or a DC stage running
``u_pred.u_core.u_dc.g_stage_gate[*].u_gate``                     5      predictor       that DC stage running
``u_pred.u_seq_luma.u_gate``                                      1      predictor       a CCLM announcement, a unit end or a luma
                                                                                         return beat waiting, or the luma sequencer
                                                                                         busy
``u_pred.u_seq_luma.u_neighbours.g_group[*].u_top_gate``          32     predictor       write of that above luma group by a return
                                                                                         beat or a line memory word
``u_pred.u_seq_luma.u_neighbours.g_group[*].u_left_gate``         32     predictor       write of that left luma group by a return beat
``u_regs.u_file.u_pic_size_gate``                                 1      ``core_clk``    a crossing write to ``PIC_SIZE`` performed
``u_regs.u_file.u_units_gate``                                    1      ``core_clk``    a 64x64 unit ended (``UNITS`` increments)
``u_regs.u_fabric.u_rdata_gate``                                  1      ``fabric_clk``  an ``ID`` read accepted, or a core register
                                                                                         read answered by the crossing
================================================================  =====  ==============  ==============================================

The three unit gates (``u_coef_rx.u_unit_gate``, ``u_itx.u_clock_gate`` and
``u_pred.u_gate``) close once their unit is empty and its inputs are idle.
The transform clock runs one cycle longer than its busy flag, because the
flag reaches the gate through a register. Every other gate opens only for a
write, an accepted job or a running stage. With the coefficient link, the
luma return and the AHB bus quiet and every FIFO and pipeline empty, no gated
clock has an edge unless a reset term or ``scan_en`` is high.

Timing budgets
==============

Port delays count from the mean clock arrival at the registers, and every
port is registered next to its pin. The budgets below are the
specification's.

=======================================  =====================  ==============
Item                                     func                   shift
=======================================  =====================  ==============
``core_clk`` period, setup, hold margin  1,000 ps, 30 ps, 8 ps  10 ns, 30, 8
``fabric_clk`` period, setup, hold       2,500 ps, 75 ps, 8 ps  10 ns, 75, 8
``coef_*`` input and output delay        400 ps                 20% of period
``luma_*`` input, output delay           380 ps, 400 ps         20%
``chroma_*`` input and output delay      520 ps                 20%
AHB and ``fabric_rst_n``                 1,125 ps               20%
scan ports                               20% of the period      20%
driver                                   ``BUFx4_ASAP7_75t_R``  same
load                                     5 fF, ``chroma_*``     same
                                         10 fF
=======================================  =====================  ==============

Setup is timed at SS (0.63 V, 100 C) and hold at FF, with 5% on-chip
variation, and power and IR drop at TT. The core clock tree targets 350 ps
insertion delay and 80 ps skew at SS. Registers on port paths are held within
25 ps of the mean arrival, inside sign-off's 30 ps on ASAP7.

Memories
========

The ten SRAMs are the kit's single-port fakeram macros, with all pins on one
edge on M4 and typical timing only. Figures that rest on them are estimates.

===================================  ===================  =====  ==============  ============
Use                                  Macro                Count  Size (um)       IR power
===================================  ===================  =====  ==============  ============
transpose slots                      ``fakeram_256x64``   4      16.72 x 42.00   2.5 mW each
line memory, Cb, Cr, luma, two each  ``fakeram_256x128``  6      16.72 x 84.00   4.0 mW each
===================================  ===================  =====  ==============  ============

The macros take 4 x 702.2 + 6 x 1,404.5 = 11,236 um2. Every write is a whole
word. A chip enable is high only in a cycle that reads or writes.

Size and floorplan
==================

The first synthesis of the whole design counted the cells by unit. The
table gives that count (slow corner, RVT and LVT cells, registers kept) next
to the plan.

==============  ==========  ===============  ======================================
Unit            Plan        First synthesis  Largest parts
==============  ==========  ===============  ======================================
``coef_rx``     6,000       11,653           three coefficient FIFOs of 16 beats
``itx``         28,000      68,936           128 Booth products and their trees,
                                             4,096 bits of row staging
``pred``        21,000      89,573           prediction core (38,000), reference
                                             sets of two planes, luma neighbours
``regs``        2,000       1,370
total           57,000      171,566
==============  ==========  ===============  ======================================

The design is three times the 50,000 cells first planned. The transform needs
four outputs per cycle and pass from dot products of up to 32 terms, and the
prediction core needs four independent reads of up to 257 reference samples,
because wide angles spread the lanes apart. ``LANES`` stays at 4. At three
lanes the throughput table is met on paper, but a 4x4 pass takes two cycles
per column and per row instead of one, which puts the L3 bound at about 20
cycles against 16. At two lanes the ACT row of the throughput table fails as
well. The planned size is therefore corrected to 180,000 cells, the count of
the four-lane design, and sign-off holds the netlist to 1.5 times that. At
the RTL freeze (626456a) synthesis gives 181,158 cells: ``coef_rx`` 11,578,
``itx`` 76,542, ``pred`` 91,651 and ``regs`` 1,365.

The outline was sized at the RTL freeze so that the netlist, the scan flops
that replace its flops, the spare cells, the well taps and the macros fill
53% of the core, and it is held from then on. With 41,520 um2 of netlist
(30,284 um2 of standard cells and 11,236 um2 of SRAM), 3,461 um2 of scan
growth, 475 um2 of spares and 425 um2 of taps, the core is 360.3 um by
240.0 um (86,480 um2) and the die 364.7 um by 244.6 um (89,181 um2), 1.49:1
with the long side east-west. A later netlist fills the same outline to a
different starting utilization, which the floorplan reports.

The floorplan follows the data flow. The four transpose SRAMs stand upright
in the northwest corner above the transform, and the six line memory SRAMs
stand in three back-to-back pairs, pins outward, along the north edge above
the prediction region. Every SRAM is flush with the core's north edge and has
a strip on its pin side kept free for about five hold buffers per input. Soft
blockages keep cells out of the mouths of the channels between SRAMs. The
coefficient pins are on the west edge, the luma pins on the north edge, the
chroma pins on the east edge, and the AHB, clock, reset and scan pins on the
south edge, with ``core_clk`` at the southwest corner. Signals route on M2 to
M7. The grid has follow-pin rails on M1 and M2, straps on M5 and M6, a mesh on
M7 with the supply pins, and M5 straps over each SRAM's M4 supply pins.

The coefficient link's registers (149 cells) are placed in a region of 20 um
by 40 um at the core's southwest corner, and the ``coef_`` pins are placed
beside them at the south end of the west edge. Without the region the
placer pulled the link to the receiver's centre of gravity, 140 um east of
its pins, because the receiver's FIFOs, header decoder and arbiter feed the
transform and the prediction region. The link's data then crossed under the
transform and came back. With the region the rest of the receiver follows
its input west, and the paths from the pins gain about 90 ps, as the table
shows (placement, slow corner, ideal clocks, same settings otherwise).

==========================================  ==============  ===========
Figure                                      Without region  With region
==========================================  ==============  ===========
link registers, distance from their pins    149 um          28 um
receiver's centre of gravity                (161, 36) um    (88, 25) um
worst slack, pins to link registers         98.7 ps         187.4 ps
worst slack, link registers onwards         95.1 ps         74.1 ps
global routing overflow                     5 tracks        2 tracks
==========================================  ==============  ===========

The placer spreads cells until the routing demand that it estimates falls to
0.8 of the capacity. The prediction region's angle selects are the most
crowded part of the die, and at the placer's own aim of 1.0 the cells that
repair, the clock tree and hold padding add later had no room there.

Metal-only respin provisions
============================

Revision B0 changes only V1 and the layers above on the routed A0 database.
The table lists what A0 already holds for each planned change.

==================================================  ==========================================
Change                                              Provision in A0
==================================================  ==========================================
the arbiter grants first a loop whose dependent     registered stall flags per loop beside
TB is stalled on it (about 20 gates)                the arbiter, read by the stall counters
a sticky write-one-to-clear status bit, set when a  ``STATUS`` register with 32 reserved bits,
TB header's size disagrees with its CU's tree       all carried through the crossing; the last
(under 10 gates and a spare flop)                   header's CU tree and sizes registered in
                                                    the receiver (``LAST_TB``)
==================================================  ==========================================

The routed A0 layout (R16) leaves room for both changes. Setup slack at SS
from extracted parasitics is +132.9 ps on the tightest path into the
arbiter's registers (through the header select into the job register),
+186.9 ps into its grant registers and +466.5 ps into the ``STATUS``
registers of the core domain. The table lists the spare cells within 20 um
of the cells that each change touches, and the spares that B0 took
(``flow/eco_paths.tcl``, and the record of the B0 runs).

======  ===========================================  ==============================
Change  Spares within 20 um                          Taken in B0
======  ===========================================  ==============================
1       11 NAND2, 11 NOR2, 9 INV, 8 AO22, 8 BUF,     5 AO22, 3 INV, 2 NOR2, 1 NAND2
        8 scan flops
2       23 NAND2, 23 NOR2, 23 INV, 18 AO22, 18 BUF,  4 NAND2, 3 AO22, 1 NOR2, one
        18 scan flops on ``core_clk`` leaves         scan flop
======  ===========================================  ==============================

No margin was added to A0 for either change.

Spare cells, about 2% of the instances, stand in clusters so that every core
point lies within 20 um of one. Each cluster holds NAND, NOR, inverter,
AND-OR (the kit has no multiplexer cell), buffer and scan flop cells. Spare
flops are on ``core_clk`` and on the scan chains. Signals route on M2 to M7,
so every cell pin is reached through a V1.

Revision B0
===========

Revision B0 is A0 with two changes made from spare cells on V1 and the
layers above. Each change can be taken alone. The RTL of A0 stays as it is,
and each change is kept as a patch to it in ``eco/``, with the reference
model.

======  ===========================================  ==========================
Change  Function                                     Patch
======  ===========================================  ==========================
1       the arbiter grants first the luma loop when  ``change1_arbiter.patch``
        a stalled chroma TB waits for it
2       ``STATUS`` bit 0 flags a dual-tree CU of     ``change2_status.patch``
        width or height 128
======  ===========================================  ==========================

Change 1, transform grant
-------------------------

The change uses state that A0 already registers beside the arbiter in
``seq_dep``, so that the grant path gains only the last selection.

A loop is stalled in a cycle when its stall flag is set, that is, when its
head TB was waiting for the transform in the cycle before and was not
granted. A chroma TB of the ACT unit that is being streamed does not stall
its loop. A stalled chroma loop's head TB depends on the luma loop when its
luma wait count is not zero. The count holds the luma grants still due under
the CCLM rule and the joint Cb-Cr rule of the transform arbitration, and it
is taken from the head's own registers, because the head of a stalled loop
is always stored in the loop's job FIFO. The luma loop is favoured in a
cycle in which the head TB of at least one stalled chroma loop depends on it.

When the luma loop is favoured and its head TB is eligible, the arbiter
grants the luma loop. Otherwise it grants by A0's round robin. A favoured
grant is the last grant for the round robin, as any other grant is. Inside an
ACT unit the arbiter follows the unit, as in A0, and favour has no effect.

Only the luma loop can be favoured, so no order among favoured loops is
needed. The other waits of the ordering rules favour no loop, for the
following reasons.

* Merged order. When both chroma loops hold a head TB, the later one in the
  merged order waits for the earlier one, so at most one chroma loop is
  eligible. Favouring the chroma loop that another chroma TB waits for could
  only pass the luma loop. Two chroma loops that alternate with coded TBs and
  no CCLM or joint TB would then hold the luma loop off for as long as the
  stream keeps them alternating.
* ACT. A luma TB that leads an ACT unit waits for the earlier chroma TBs, and
  while it waits it is not eligible. The chroma loop that it waits for is
  then the only eligible loop.

The change never grants a loop that is not eligible, and it grants a loop in
every cycle in which A0 would grant one. The eligibility rules are those of
A0, so every granted residual still drains, and the arbiter cannot deadlock.

No loop waits without bound. An eligible luma TB is passed by at most two
chroma grants, as in A0, since favour only moves the luma loop forward. An
eligible chroma TB competes only with the luma loop, and the luma loop is
favoured only by the head of the other chroma loop, which cannot be granted
before the eligible TB and whose luma wait count falls by one at each luma
grant. That count starts at no more than the luma job FIFO's depth of 8. An
eligible chroma TB is therefore passed by at most nine luma grants, eight
favoured and one by the round robin, against one in A0.

Change 2, header size status
----------------------------

A dual tree starts below the 64x64 split of the CTU, so no dual-tree CU is
128 samples wide or high. In B0 ``STATUS`` bit 0 is set when the receiver
takes a TB header whose ``tree`` field is not 0 and whose ``cu_log2w_m2`` or
``cu_log2h_m2`` is 5 or more. The bit is sticky, cleared by writing 1, and
specified in the interface document. The block processes such a TB as any
other.

The header's fields are read from ``LAST_TB``, which the receiver already
registers, one cycle after it loads. A spare flop on ``core_clk`` beside the
register file registers the load strobe, since the receiver lies across the
die from the register file. The status flop, its clearing write and its read
path through the register crossing are those of A0.

The change takes eight spare gates and the spare flop. One AO22 gates the
load strobe with the reset into the flop. Two NAND2 gates form the OR of the
two low bits of each size code, and one AO22 combines each code's top bit
with that OR, so that it gives both size tests at once. One NAND2 forms the
OR of the tree bits, a NAND2 and a NOR2 join the terms with the registered
strobe, and a last AO22 merges the set term into the bit's next state.
