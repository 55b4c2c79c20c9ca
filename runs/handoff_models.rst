==========================================
Hand-off timing models of the A0 layout
==========================================

The timing models of the layout built at commit 5bd3d06 put the late
clock-to-output of ``chroma_cb_data[18]`` 270 ps (rising) and 369 ps
(falling) later than flat timing at SS, 173 ps and 206 ps at TT and 112 ps
and 121 ps at FF. Flat timing gave it 568.5 ps at SS, in line with the other
``chroma_*`` outputs. No other output was more than 40 ps later. That database
was lost, and this record follows the cause on the A0 layout routed with
the placement settings of commit 7c6bec3 (a routability aim of 0.8 and a
placement region for the coefficient link's registers).

Cause
=====

``chroma_cb_data[18]`` is driven by its register's ``QN`` through an
inverter and the port's output buffer. In the layout of 5bd3d06 that
register was the last flop of scan chain 7, and the stitching hangs each
chain's scan output on the net of its last flop, so ``scan_out[7]`` sat on
the net between the register and the inverter. The model writer cannot know
what the chip will hang on ``scan_out[7]``. For the late arcs of every output
whose path crosses that net, it loads ``scan_out[7]`` to the design's
capacitance limit less the net's own capacitance, and with no limit set it
takes the driver's library limit, 46 fF for the scan flop's ``QN``. In the
copies below, neither ``set_load`` nor ``set_max_capacitance`` on the ports
changed what it assumes. The early arcs assume no load there.

In the A0 layout chain 7 ends on a flop of the prediction unit's left
column, and no output hangs on another output's path. A router session on a
copy of its database moved ``scan_out[7]`` onto the net between the
register of ``chroma_cb_data[18]`` and its inverter, estimated the parasitics
from placement and wrote the model as ``flow/handoff_timing.tcl`` does. The
symptom came back. With the copy's own 10 fF and 20 fF limits the late arcs
followed the limit, by 6.3 ps (rising) and 8.3 ps (falling) per fF at SS.

Fix
===

``flow/handoff_timing.tcl`` sets a capacitance limit of 15 fF on the design
before it writes each model. The model then gives every output that limit as
``max_capacitance``, which binds the chip, and the late arcs assume at most
the limit less the net's own capacitance at an output hung on another
output's path. 15 fF holds the largest planned load (10 fF on ``chroma_*``)
with the wire up to the pin. The table gives the late model of
``chroma_cb_data[18]`` against flat timing in the copy, rising and falling.

==========  =====================  =====================  =====================
Corner      No limit (ps)          20 fF (ps)             15 fF (ps)
==========  =====================  =====================  =====================
SS          +169.9, +247.6         +22.2, +40.8           -7.4, -0.1
TT          +99.1, +124.4          n/r                    -8.6, -5.3
FF          +56.0, +62.9           n/r                    -9.9, -8.6
==========  =====================  =====================  =====================

The check in ``flow/handoff_check.tcl`` now fails a model outside 40 ps of
flat timing either way, and it confirms from each timing session's own
record that the session read only its corner's libraries and that the
constraints of the model name no driving cell. Both new items failed on a
copy of the session records with an FF library added to the SS session and a
``set_driving_cell`` line added to the TT constraints:

::

  session-SS       FAIL 18 libraries read, not of SS: asap7sc7p5t_SEQ_RVT_FF_nldm_220123
  model-sdc-TT     FAIL 1 set_driving_cell lines in model_func_TT.sdc
  HANDOFF CHECK FAIL (2)

A0 result
=========

``make handoff-a0`` on the A0 layout, at 3 threads, took 2 minutes 41 s and
passed. The limit changes no figure of this layout: at SS, the one corner
also written without it, the model gave the same range.

::

  session-SS       pass 17 libraries read
  model-sdc-SS     pass 0 set_driving_cell lines in model_func_SS.sdc
  model-SS         pass model against flat timing -35.4 to -9.1 ps in 1136 figures, limit 40 ps either way
  model-TT         pass model against flat timing -26.9 to -6.4 ps in 1136 figures, limit 40 ps either way
  model-FF         pass model against flat timing -22.6 to -4.9 ps in 1136 figures, limit 40 ps either way
  c2q-core_clk-late pass SS 711.8, TT 547.2, FF 461.7 ps
  HANDOFF CHECK PASS

Every model reads earlier than flat timing on the late side and later on
the early side, by about 5%, because the writer leaves out the constraints'
derate. The late model of ``luma_res_valid`` at SS is 711.8 ps against
747.2 ps by flat timing, which is 711.6 ps without the derate. The chip
must derate the block's arcs. This is written in the integration notes and
was not changed.

Not checked
===========

* The layout of 5bd3d06 could not be rerun, so its own figures with the
  limit are not known. The cause is shown on the copy, with parasitics
  estimated from placement.
* ``make handoff-b0`` ran once on the B0 layout built from commit a585635
  and passed (``model-FF`` -22.7 to -4.9 ps, SS and TT as A0). Its first
  try was stopped when the machine ran out of memory in the functional
  constraints session, and the second ran through.
* The session that moved ``scan_out[7]`` is not part of the repository.

Release 1.0 views
=================

``make handoff THREADS=4`` then ran in the build folder of R17 and B7 at
5561219, after both whole sign-off runs. It built and read back the views
of both revisions, and each hand-off check passed.

::

  model-SS         pass model against flat timing -35.4 to -9.1 ps in 1136 figures, limit 40 ps either way
  model-TT         pass model against flat timing -26.9 to -6.4 ps in 1136 figures, limit 40 ps either way
  model-FF         pass model against flat timing -22.6 to -4.9 ps in 1136 figures, limit 40 ps either way
  HANDOFF CHECK PASS

B0's check gave the same figures except ``model-FF``, at -22.7 to -4.9 ps.
The models still hold no derate, as above. The same target in the build
folder of the release run RL2 gave the same figures for both revisions
(``release_1_0_rl2.rst``).

R22 views
=========

``make handoff THREADS=4`` ran in a build of commit e73012f, whose layout
inputs equal those of R22 (record "R18 to R22: merged chroma order, new A0
and B0"), on R22's A0 and on the B0 that the two change scripts built on
it. Both hand-off checks passed. A0 gave these lines:

::

  model-SS         pass model against flat timing -33.8 to +14.9 ps in 1136 figures, limit 40 ps either way
  model-TT         pass model against flat timing -25.4 to +7.9 ps in 1136 figures, limit 40 ps either way
  model-FF         pass model against flat timing -21.1 to +3.7 ps in 1136 figures, limit 40 ps either way
  c2q-core_clk-late pass SS 680.2, TT 514.1, FF 427.2 ps
  HANDOFF CHECK PASS

The table gives model against flat timing in each corner, before (the A0
layout above) and on R22.

======  ===================  ===================  ===================
Corner  7c6bec3 A0 (ps)      R22 A0 (ps)          R22 B0 (ps)
======  ===================  ===================  ===================
SS      -35.4 to -9.1        -33.8 to +14.9       -33.8 to +14.9
TT      -26.9 to -6.4        -25.4 to +7.9        -25.4 to +7.9
FF      -22.6 to -4.9        -21.1 to +3.7        -21.1 to +3.7
======  ===================  ===================  ===================

In R22 the register of ``hrdata[21]`` is the last flop of scan chain 8, and
``scan_out[8]`` hangs on the net of the buffer after it, ahead of the
inverter and output buffer of ``hrdata[21]``. This is the case of
``scan_out[7]`` in the layout of 5bd3d06, now under the 15 fF limit. The
late model of ``hrdata[21]`` reads 9.9 ps (rising) and 14.9 ps (falling)
later than flat timing at SS, 6.2 ps and 7.9 ps at TT and 3.3 ps and 3.7 ps
at FF, which are the positive ends of the ranges. Every other figure is on
the optimistic side, for the missing derate. The models of R22 were not
written without the limit.
