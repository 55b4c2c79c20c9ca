==============================================
R15 coefficient pins in the west edge's middle
==============================================

The pin placer puts the 67 ``coef_*`` pins of R14 between y = 1.5 um and
10.2 um, at the south end of the west edge, since the receiver's logic is
placed in the south of the die between the transform and the prediction
unit. R15 tried the middle third of the west edge for them, the only
change from 0f94feb, in ``flow/pins.tcl``:

::

  set_io_pin_constraint -pin_names [get_ports coef_*] \
    -region left:[expr {$die_y0 + $height / 3}]-[expr {$die_y0 + 2 * $height / 3}]

The placer then packed the pins between y = 81.6 um and 87.9 um, at the
south end of the allowed third, and kept the receiver where it was. The
run went from the pins to the GDS at 4 threads.

===================================  =========  =========
Figure                               R14        R15
===================================  =========  =========
placed setup WNS, func, SS (ps)      -21.2      +5.5
routed setup WNS, func, SS (ps)      +6.9       -15.0
routed setup endpoints failing       0          6
routed setup WNS, shift, SS (ps)     +262.8     +285.6
routed hold WNS, FF, both modes      +10.3      +9.6
global route over adjusted capacity  424        271
detailed router violations           0          0
cells of the routed netlist          216,369    213,327
===================================  =========  =========

Six routed endpoints missed setup, all on bounded output paths of the
ready and valid signals, which fall with the core reset:

::

  chroma_cb_valid (output)              480.00  495.01  -15.01 (VIOLATED)
  u_pred/u_sched.cb_lead[7]$_SDFF_PP0_/D  965.70  973.18   -7.48 (VIOLATED)
  chroma_cr_valid (output)              480.00  485.40   -5.40 (VIOLATED)
  luma_req_valid (output)               600.00  604.15   -4.15 (VIOLATED)
  coef_ready (output)                   600.00  603.89   -3.89 (VIOLATED)

None of them lies on a coefficient path, so the change did not cause them
directly; they show how far such output paths move between placements.
The pins stay where R14 puts them, since R15 gained nothing at the
routed stage and the pin order of R14 is the one that the integration
notes give. Placing the receiver itself near the west edge, which would
let the pins spread, was not tried. The figures are the flow's own
(``make stage-report``); sign-off was not run on R15, and the change was
not committed.
