=================================
Ilkley-CIP integration notes
=================================

.. sectnum::

Ilkley-CIP is delivered as a flat hard block in ASAP7, placed once in the
decoder between entropy decoding (west), the luma partition (north), the loop
filters (east) and the decoder's clock block and AHB fabric (south). It holds
its own power grid up to M7 and routes signals on M2 to M7, so the chip sees
it as an obstruction on every layer below M8. The figures below that come
from a run are from the A0 layout of run R22 (commit 145701a), from B0 built
on it by its two change scripts, and from ``make handoff`` on both in a
build of commit e73012f, whose layout inputs equal those of R22. These
layouts are release 1.1 (commit 4317cce): its release run rebuilt both from
a clean clone, and the whole sign-off of each revision passed. The block is not signed off, because
the specification's L2 bound is missed while the prediction core is busy and
the chroma lane groups are coupled (section 6). Both stand in
``signoff/pending``.

Views
=====

``make handoff`` builds the views of revisions A0 and B0 from their final
databases into ``build/handoff`` and then reads each set back with OpenROAD
(``make handoff-a0`` and ``make handoff-b0`` build one revision). The A0
views are named ``ilkley_cip`` and the B0 views ``ilkley_cip_b0``, and the
cell in every view is ``ilkley_cip``. The read-back writes its result to
``build/reports/handoff_check_NAME.txt`` and the model and flat figures of
every output to ``build/reports/handoff/NAME/model_against_flat.txt``. The
target fails if a view is missing or empty, if the pins of the abstract or
of a timing model differ from the pin order, if a timing model was written
in a session that read another corner's libraries or from constraints that
name a driving cell, if a model differs from flat timing by more than 40 ps
either way, or if a faster corner has the later clock-to-output.

The table lists the A0 views with their sizes in the hand-off check.

==========================  ===========================================================  ==========
File                        Content                                                      Size
==========================  ===========================================================  ==========
``ilkley_cip.gds``          merged layout, the GDS of the final stage                    320 MB
``ilkley_cip.lef``          abstract: outline, pins, M1 to M7 blocked over the die       79 kB
``ilkley_cip.v``            routed netlist with every instance, for LVS                  51 MB
``ilkley_cip_nofill.v``     the same without fill, decap and well-tap cells              38 MB
``ilkley_cip_SS.lib``       timing model at SS (0.63 V, 100 C)                           1.24 MB
``ilkley_cip_TT.lib``       timing model at TT                                           1.26 MB
``ilkley_cip_FF.lib``       timing model at FF                                           1.25 MB
``ilkley_cip_SS.spef``      routed parasitics at SS                                      317 MB
``ilkley_cip_TT.spef``      routed parasitics at TT                                      317 MB
``ilkley_cip_FF.spef``      routed parasitics at FF                                      317 MB
``ilkley_cip_func.sdc``     functional constraints, as read after the clock tree          15 MB
``ilkley_cip_shift.sdc``    scan shift constraints, as read after the clock tree          15 MB
``ilkley_cip.pins``         pin order                                                    26 kB
==========================  ===========================================================  ==========

The timing model and the SPEF file of each corner are written in a session
of their own, with only that corner's libraries loaded, because a session
that holds several corners gives the fast model the slow clock-to-output.
The routed wires are extracted in each of these sessions. The kit's
extraction rules hold one model, so the three SPEF files carry the same
resistance and capacitance. Each session reads its SPEF file back before
it times the block, and with the functional constraints and no driving cell
it gives a worst setup slack of +98.2 ps at SS and a worst hold slack of
+8.1 ps at FF.

The SDC files are written by the timer after it has read
``flow/constraints/ilkley_cip.sdc`` in each mode with the clock tree marked
built. Each port budget in them therefore names its reference register, and
the bounds of the register crossing are written out as lists of registers.
In these sessions, with the parasitics of the routed layout at SS and FF,
the functional and shift constraints give a worst setup slack of +98.2 ps
and +265.8 ps and a worst hold slack of +9.5 ps.

Outline and pins
================

The die is 364.660 um by 244.559 um with its origin at the lower left, and the
core sits 2.16 um inside it. Every signal pin lies on the die edge. The table
gives the pins of each edge, taken from ``ilkley_cip.pins``.

======  =======================================  =====  ====  ==========================
Edge    Interface                                Layer  Pins  Span (um)
======  =======================================  =====  ====  ==========================
west    coefficient link (``coef_*``)            M4     67    y 2.700 to 20.172
north   luma request, return and residual        M5     151   x 121.644 to 223.116
east    reconstructed Cb and Cr (``chroma_*``)   M4     134   y 1.644 to 242.028
south   AHB-Lite, clocks, resets, scan, test     M5     118   x 2.988 to 334.668
======  =======================================  =====  ====  ==========================

``ilkley_cip.pins`` has one line per port: edge, layer, x and y of the pin's
centre in um, and name. Ports are listed counter-clockwise from the
southwest corner, so the south edge runs west to east, the east edge south
to north, the north edge east to west and the west edge north to south. The
supply straps follow as lines whose edge is ``core``. The file is generated
from the final DEF by ``flow/pin_order.tcl``, and the check compares every
pin of the abstract with it.

Supplies
========

``VDD`` and ``VSS`` are pins on M7, as 34 vertical straps each, 0.544 um
wide and running from y = 2.151 um to y = 242.199 um. A ``VSS`` strap and a
``VDD`` strap form a pair 0.64 um apart, and the pairs repeat every 10.8 um
from x = 4.16 um (``VSS``) to x = 361.2 um (``VDD``). The chip's M8 straps
cross them and join them by V7 cuts, which the chip grid must place.
Inside the block, M5 and M6 straps carry the current down to the M1 and M2
rails, and M5 straps over each SRAM join its M4 supply pins. The block uses
no M8 or M9.

Clocks
======

``core_clk`` enters at the southwest corner, on M5 at x = 2.988 um of the
south edge, where the decoder's clock block sits. A trunk of buffers carries
it to the middle of the die, where the tree starts. The specification's
targets for the core tree at SS are a mean insertion delay of 350 ps and a
skew of 80 ps, which the neighbouring partitions fed from the same corner are
balanced to. The clock report of the layout, which times the tree from the
constraints' input driver and without derates, gives a mean insertion delay
of 349.9 ps and a skew of 42.6 ps at SS. ``fabric_clk`` enters on M5 at
x = 177.036 um of the south edge, among the AHB-Lite pins and 5.2 um west of
the resets, and is asynchronous to ``core_clk``. Its tree only serves the AHB
slave and its half of the register crossing.

The table gives the mean clock arrival at the registers with an ideal edge
at the clock pin, as measured in each corner's session. The port budgets of
section 5 count from this arrival.

==============  =========  =========  =========
Clock           SS (ps)    TT (ps)    FF (ps)
==============  =========  =========  =========
``core_clk``    320.6      256.8      224.2
``fabric_clk``  43.6       34.6       29.9
==============  =========  =========  =========

Each timing model carries the insertion delay of the tree inside its arcs,
so the chip propagates its clock only up to the clock pin of the block and
adds no latency for the registers behind it.

Port budgets
============

The budgets below are the specification's and are held by
``flow/constraints/ilkley_cip.sdc``. An input delay is the time that the
chip takes, after the block's mean clock arrival, to bring a signal to the
pin, and an output delay is the time that the chip needs after the pin. Every
minimum delay is 0. In scan shift mode both clocks have a period of 10 ns and
every port gets 20% of it.

=======================================  ===============  =====================  ===========
Ports                                    Clock            Input delay            Output delay
=======================================  ===============  =====================  ===========
``coef_*``                               ``core_clk``     400 ps                 400 ps
``luma_*``                               ``core_clk``     380 ps                 400 ps
``chroma_*``                             ``core_clk``     520 ps                 520 ps
AHB-Lite (``h*``) and ``fabric_rst_n``   ``fabric_clk``   1,125 ps               1,125 ps
``scan_in``, ``scan_out`` 7 to 0         ``core_clk``     20% of the period      20%
``scan_in``, ``scan_out`` 8              ``fabric_clk``   20% of the period      20%
``scan_en``, ``test_mode``               ``core_clk``     20% of the period      (inputs)
=======================================  ===============  =====================  ===========

The clock periods are 1,000 ps (``core_clk``) and 2,500 ps (``fabric_clk``),
with a setup uncertainty of 30 ps and 75 ps and a hold uncertainty of 8 ps
on both. Each input is driven by a ``BUFx4_ASAP7_75t_R``, and each output
sees 5 fF, or 10 fF on the ``chroma_*`` outputs. The timing models allow
every output at most 15 fF, its own capacitance included (section 8). Cells
and wires are derated by 5% early and late, the SRAMs by 10%.

In functional mode ``core_rst_n`` is asynchronous, and the block bounds its
path from the pin to every register to 1,000 ps. In shift mode it takes 20%
of the period like the other inputs. The path from ``fabric_rst_n`` to the
synchronizer on the core side is bounded to that port's budget plus one core
period, 2,125 ps. Hold does not apply to either reset.

Chroma lane groups
==================

The Cb and Cr lane groups of ``chroma_*`` are not independent, against the
plan, which made them so. Both planes are predicted on one core, one TB at a
time, in the merged stream order (Cb TB k, Cr TB k, Cb TB k+1), and a TB
whose group is not ready holds the core. This stays an open item
(``lane_groups`` in ``signoff/pending``).

While the filter partition holds one group's ready low in the middle of a
TB, the other group sends every TB that comes before that TB in the merged
order and may then stop until the ready rises. The table gives how far the
other group goes at least, for ordinary, joint Cb-Cr and ACT units alike.

=====================  ================================
Ready held low         The other group sends at least
=====================  ================================
Cb, in TB k            Cr TBs up to k-1
Cr, in TB k            Cb TBs up to k
=====================  ================================

The filter partition must therefore never hold one group's ready low while
it waits for a TB of the other group that comes later in the merged order,
since that wait never ends. It may hold a ready low while it waits for an
earlier TB of the other group, and it may lower either ready at any time.
The interface specification (section Reconstructed chroma) gives the
complete rule.

Scan
====

Scan has eight chains on ``core_clk`` and one on ``fabric_clk``. Shifting
needs both ``test_mode`` and ``scan_en`` high. ``test_mode`` bypasses the
reset synchronizers, and ``scan_en`` shifts every chain. Each scan flop
passes its inverted output to the next, so a bit is inverted once per flop
and once per inverter on the chain, as the scan shift simulation (``make
scan-check-final``) traces it. The chain lengths below
are those of the layout.

================  ==============  ==============  ===============  ======
Chain             Clock           Input           Output           Flops
================  ==============  ==============  ===============  ======
0, 4              ``core_clk``    ``scan_in[n]``  ``scan_out[n]``  5,988
1 to 3, 5 to 7    ``core_clk``    ``scan_in[n]``  ``scan_out[n]``  5,989
8                 ``fabric_clk``  ``scan_in[8]``  ``scan_out[8]``  81
================  ==============  ==============  ===============  ======

The scan ports lie on the south edge, with the input of each chain west of
its output (section 2). In functional operation ``scan_en`` and
``test_mode`` must be held low, and ``scan_out`` carries chain ends, which
the chip must not use.

Timing models and estimates
===========================

The timing models are written from the functional constraints without any
driving cell, because the writer would otherwise count the delay of that
cell into every arc, including those of the clock pin, and the chip has
drivers of its own. The output loads of the constraints stay, since the
output tables are written against load. The capacitance of each output pin
holds the wire inside the block up to the pin, so the timer of the chip adds
it to the load. Every clock-to-output arc has a late table and an early
table (the group with an ``sdf_cond``). The writer leaves out exceptions
given with ``-to`` or ``-through``. The bound on ``fabric_rst_n`` and its
hold exception are therefore absent, and the models time that path more
tightly than the constraints of the block do.

Each model is written under a capacitance limit of 15 fF, which it gives
every output as ``max_capacitance``. The chip must keep the load of each
output within it. The limit holds the largest planned load (10 fF on
``chroma_*``) with the wire up to the pin. It also bounds the load that the
writer assumes at an output that hangs on a net inside another output's
path. The late arcs of that other output count the first output loaded to
the limit less its net's own capacitance, and without a limit the writer
takes the library limit of the net's driver instead. The early arcs assume
no load there.

The models hold no derate, so the chip must derate the block's arcs as it
derates its own cells. Flat timing carries the 5% of the constraints, and
the models therefore read about 5% earlier than flat timing on the late side
and later on the early side. The late model of ``luma_res_valid`` at SS, for
example, is 620.3 ps against 651.2 ps by flat timing (rising), which is
620.2 ps without the derate. A chip timed with these models and no derate on
the block hides up to 33.8 ps of setup at SS and 19.4 ps of hold at FF. Two
outputs read otherwise. ``hrdata[21]`` is described below, and the early
figures of ``chroma_cr_valid`` at TT in A0 lie only 10.5 ps (rising) and
11.0 ps (falling) later than flat timing.

The check compares each model with flat timing of the block in the same
session, at 5 fF on every output. The table gives the worst late and least
early clock-to-output of each model and the range of model against flat
timing over the 1,136 figures of each corner (negative where the model is
the optimistic one).

==========  ====================  ====================  =========================
Corner      ``core_clk``          ``fabric_clk``        Model against flat timing
            late, early (ps)      late, early (ps)      (ps)
==========  ====================  ====================  =========================
SS          680.2, 424.8          328.4, 165.5          -33.8 to +14.9
TT          514.1, 330.0          227.3, 117.7          -25.4 to +7.9
FF          427.2, 276.7          170.1, 90.0           -21.1 to +3.7
==========  ====================  ====================  =========================

The largest optimistic differences belong to the late arcs of
``luma_req_valid`` at every corner, followed by ``luma_req_x[2]`` at SS and
``coef_ready`` at TT and FF.

The positive figures all belong to ``hrdata[21]``, whose register is the
last flop of scan chain 8. That register drives a buffer whose net feeds
both ``scan_out[8]`` and the inverter and output buffer that drive
``hrdata[21]``, so ``scan_out[8]`` hangs on a net inside the path of
``hrdata[21]``. The late model of ``hrdata[21]`` therefore counts
``scan_out[8]`` loaded to the limit, where flat timing loads it with 5 fF,
and reads 9.9 ps (rising) and 14.9 ps (falling) later than flat timing at
SS, 6.2 ps and 7.9 ps at TT and 3.3 ps and 3.7 ps at FF. Its early figures
lie within 2.3 ps of flat timing. The model of ``hrdata[21]`` thus holds
for any load on ``scan_out[8]`` within the limit.

The following are estimates.

* The ten SRAMs have a typical view only, which every corner reads with a
  derate of 10%. Any figure of a path through an SRAM is an estimate at SS
  and FF.
* The three SPEF files come from one extraction model.
* The SRAMs have no layout in the kit, so the GDS holds them as empty cells,
  and LVS and DRC of the chip see only their abstracts.

Revision B0
===========

Revision B0 is A0 with two changes made from spare cells on V1 and the
layers above (specification, Revision B0). No cell is added or moved, so the
outline, pins and supplies are those of A0 and the register map keeps its
offsets. Change 1 takes 11 spare gates and routes 22 nets again, and
Change 2 takes eight spare gates and a spare scan flop and routes 21 nets
again. Each change can be taken alone. The table gives what each change
does at the ports and registers.

======  =====================================  ============================================
Change  Ports                                  Registers
======  =====================================  ============================================
1       The transform grants the luma loop     None added. The stall counters keep their
        first when the head TB of a stalled    definition. Since the luma loop is granted
        chroma loop waits for it. Luma         sooner, ``STALL_Y`` can read lower and
        residuals on ``luma_res_*`` can leave  ``STALL_CB`` and ``STALL_CR`` higher than
        earlier, and an eligible chroma TB     in A0 for the same stream.
        can be passed by up to nine luma
        grants before its samples reach
        ``chroma_*`` (one in A0).
2       None.                                  ``STATUS`` bit 0 (``TREE_SIZE``) is set one
                                               core cycle after ``LAST_TB`` takes a
                                               dual-tree header with ``cu_log2w_m2`` or
                                               ``cu_log2h_m2`` of 5 or more, and is cleared
                                               by writing 1. In A0 the bit reads 0.
======  =====================================  ============================================

Each loop still takes its TBs in order, so every port carries the same data
in the same order in both revisions. Under Change 1 only the cycles in which
residuals and reconstructed samples appear differ. The ``ID`` register reads
0x494C4B01 in both revisions, so software cannot tell them apart by it.

An integrator of B0 must do the following in addition to what A0 needs.

* Use the views named ``ilkley_cip_b0`` in place of those named
  ``ilkley_cip``. The cell and its pins keep the name ``ilkley_cip``, so the
  chip's netlist does not change.
* Time the chip again with the B0 models, or with the B0 netlist and SPEF,
  since the rerouted nets change internal paths.
* Have the luma partition accept the luma residual latency under the new
  grant order.
* Where software checks headers, read ``STATUS`` and write 1 to bit 0 to
  clear it. The same software runs on A0, where the bit stays 0.

``make handoff-b0`` builds and checks the B0 views from B0's final database
and views under ``build/b0``, as for A0. On B0 of R22 it passed every item.
The B0 views round to the sizes of section 1, and the clock-to-output and
the range of model against flat timing of its models equal A0's in section 8
to within 0.1 ps. Every flat figure of B0 lies within 0.1 ps of A0's, except
the early figures of ``chroma_cr_valid`` at TT, which are 9.6 ps (rising)
and 9.0 ps (falling) earlier and so lie the usual 5% from the model. The
worst setup slack at SS in functional mode falls from +98.2 ps in A0 to
+7.6 ps after Change 1, and Change 2 leaves it there.

Neither change is approved for release. The table gives what each one
waits for.

======  ==================================================================
Change  Approval outstanding
======  ==================================================================
1       confirmation by the owner of the luma partition that the partition
        accepts its residual latency under the new grant order
2       the customer's approval of the register map with ``TREE_SIZE``
======  ==================================================================
