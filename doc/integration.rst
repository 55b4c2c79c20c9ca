=================================
Ilkley-CIP integration notes
=================================

.. sectnum::

Ilkley-CIP is delivered as a flat hard block in ASAP7, placed once in the
decoder between entropy decoding (west), the luma partition (north), the loop
filters (east) and the decoder's clock block and AHB fabric (south). It holds
its own power grid up to M7 and routes signals on M2 to M7, so the chip sees
it as an obstruction on every layer below M8. The figures below that come
from a run are from the layout built at commit 5bd3d06. The block is not
signed off, and its open items stand in ``signoff/pending``.

Views
=====

``make handoff`` builds the views below from the final database into
``build/handoff`` and then reads them back with OpenROAD, writing the result
to ``build/reports/handoff_check.txt``. The target fails if a view is missing
or empty, if the pins of the abstract or of a timing model differ from the
pin order, if a timing model reads earlier than flat timing by more than
40 ps on the late side (or later on the early side), or if a faster corner
has the later clock-to-output.

==========================  ===========================================================  ==========
File                        Content                                                      Size
==========================  ===========================================================  ==========
``ilkley_cip.gds``          merged layout, the GDS of the final stage                    327 MB
``ilkley_cip.lef``          abstract: outline, pins, M1 to M7 blocked over the die       79 kB
``ilkley_cip.v``            routed netlist with every instance, for LVS                  51 MB
``ilkley_cip_nofill.v``     the same without fill, decap and well-tap cells              38 MB
``ilkley_cip_SS.lib``       timing model at SS (0.63 V, 100 C)                           1.2 MB
``ilkley_cip_TT.lib``       timing model at TT                                           1.3 MB
``ilkley_cip_FF.lib``       timing model at FF                                           1.2 MB
``ilkley_cip_SS.spef``      routed parasitics at SS                                      327 MB
``ilkley_cip_TT.spef``      routed parasitics at TT                                      327 MB
``ilkley_cip_FF.spef``      routed parasitics at FF                                      327 MB
``ilkley_cip_func.sdc``     functional constraints, as read after the clock tree          15 MB
``ilkley_cip_shift.sdc``    scan shift constraints, as read after the clock tree          15 MB
``ilkley_cip.pins``         pin order                                                    26 kB
==========================  ===========================================================  ==========

The timing model and the SPEF file of each corner are written in a session
of their own, with only that corner's libraries loaded, because a session
that holds several corners gives the fast model the slow clock-to-output.
The routed wires are extracted in each of these sessions. The kit's
extraction rules hold one model, so the three SPEF files carry the same
resistance and capacitance. Read by OpenSTA with ``ilkley_cip_nofill.v``,
the SS file annotates every driven net (the 3,733 drivers left are unused
outputs of spare cells, adders and SRAMs). The functional and shift
constraints then give a worst setup slack of +7.5 ps and +263.2 ps at SS.

The SDC files are written by the timer after it has read
``flow/constraints/ilkley_cip.sdc`` in each mode with the clock tree marked
built. Each port budget in them therefore names its reference register, and
the bounds of the register crossing are written out as lists of registers.

Outline and pins
================

The die is 364.660 um by 244.559 um with its origin at the lower left, and the
core sits 2.16 um inside it. Every signal pin lies on the die edge. The table
gives the pins of each edge, taken from ``ilkley_cip.pins``.

======  =======================================  =====  ====  ==========================
Edge    Interface                                Layer  Pins  Span (um)
======  =======================================  =====  ====  ==========================
west    coefficient link (``coef_*``)            M4     67    y 1.548 to 10.188
north   luma request, return and residual        M5     151   x 121.644 to 243.084
east    reconstructed Cb and Cr (``chroma_*``)   M4     134   y 0.876 to 242.028
south   AHB-Lite, clocks, resets, scan, test     M5     118   x 2.988 to 355.596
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
balanced to. ``fabric_clk`` enters on M5 at x = 182.220 um of the south edge,
beside the resets, and is asynchronous to ``core_clk``. Its tree only serves
the AHB slave and its half of the register crossing.

The table gives the mean clock arrival at the registers with an ideal edge
at the clock pin, as measured in each corner's session. The port budgets of
section 5 count from this arrival.

==============  =========  =========  =========
Clock           SS (ps)    TT (ps)    FF (ps)
==============  =========  =========  =========
``core_clk``    328.1      263.2      230.1
``fabric_clk``  47.7       38.0       33.1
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
sees 5 fF, or 10 fF on the ``chroma_*`` outputs. Cells and wires are derated
by 5% early and late, the SRAMs by 10%.

In functional mode ``core_rst_n`` is asynchronous, and the block bounds its
path from the pin to every register to 1,000 ps. In shift mode it takes 20%
of the period like the other inputs. The path from ``fabric_rst_n`` to the
synchronizer on the core side is bounded to that port's budget plus one core
period, 2,125 ps. Hold does not apply to either reset.

Scan
====

Scan has eight chains on ``core_clk`` and one on ``fabric_clk``. Shifting
needs both ``test_mode`` and ``scan_en`` high. ``test_mode`` bypasses the
reset synchronizers, and ``scan_en`` shifts every chain. Each scan flop
passes its inverted output to the next, so a bit is inverted once per flop
and once per inverter on the chain, as the scan shift simulation (``make
scan-check-final``) traces it. The chain lengths below
are those of the layout.

======  ==============  ==============  ===============  ======
Chain   Clock           Input           Output           Flops
======  ==============  ==============  ===============  ======
0       ``core_clk``    ``scan_in[0]``  ``scan_out[0]``  5,988
1 to 7  ``core_clk``    ``scan_in[n]``  ``scan_out[n]``  5,989
8       ``fabric_clk``  ``scan_in[8]``  ``scan_out[8]``  81
======  ==============  ==============  ===============  ======

The scan ports lie on the south edge, with the input of each chain west of
its output (section 2). In functional operation ``scan_en`` and
``test_mode`` must be held low, and ``scan_out`` carries chain ends, which
the chip must not use.

Timing models and estimates
===========================

The timing models are written from the functional constraints without the
input driving cell, because the writer would otherwise count the delay of
that cell into every arc, including those of the clock pin, and the chip has
drivers of its own. The output loads of the constraints stay, since the
output tables are written against load. The capacitance of each output pin
holds the wire inside the block up to the pin, so the timer of the chip adds
it to the load. Every clock-to-output arc has a late table and an early table (the group
with an ``sdf_cond``). The writer leaves out exceptions given with ``-to`` or
``-through``. The bound on ``fabric_rst_n`` and its hold exception are
therefore absent, and the models time that path more tightly than the
constraints of the block do.

The check compares each model with flat timing of the block in the same
session, at 5 fF on every output. The table gives the worst late and least
early clock-to-output of each model, and the largest amount by which a model
reads earlier (late) or later (early) than flat timing.

==========  ====================  ====================  =========================
Corner      ``core_clk``          ``fabric_clk``        Model against flat timing
            late, early (ps)      late, early (ps)
==========  ====================  ====================  =========================
SS          925.6, 435.5          324.1, 169.8          35.5 ps earlier
TT          627.3, 336.3          224.7, 120.9          26.5 ps earlier
FF          470.0, 282.7          169.9, 93.2           22.4 ps earlier
==========  ====================  ====================  =========================

The worst late figure of every corner belongs to ``chroma_cb_data[18]``,
whose model is later than flat timing by 270 ps (rising) and 369 ps
(falling) at SS, 173 ps and 206 ps at TT and 112 ps and 121 ps at FF. Flat
timing gives it 568.5 ps at SS, 425.1 ps at TT and 349.7 ps at FF, in line
with the other ``chroma_*`` outputs. Its register is also the last flop of
scan chain 7. No other output differs from flat timing by more than 40 ps on
the late side. A top timed with these models can therefore read a setup
miss on this output that the block does not have. It should be timed from the netlist and
SPEF, or judged by the flat figures above.

The following are estimates.

* The ten SRAMs have a typical view only, which every corner reads with a
  derate of 10%. Any figure of a path through an SRAM is an estimate at SS
  and FF.
* The three SPEF files come from one extraction model.
* The SRAMs have no layout in the kit, so the GDS holds them as empty cells,
  and LVS and DRC of the chip see only their abstracts.
