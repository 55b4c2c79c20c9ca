=================
Ilkley-CIP runs
=================

Each row is one run of the flow from committed files, at 8 threads (R07 and
R11 to R15 at 4 ). Slack is setup at the slow corner in the functional mode: with ideal
clocks at placement, and from extracted parasitics after routing, where hold
is at the fast corner in both modes. Overflow counts the global router's
tracks over its adjusted capacity, and DRC the detailed router's count. Area
is that of the standard cells without taps and fill. Runs that decided
something have a record beside this table.

=====  =========  ==============  =========  ==========  =====  ========  ===  =========  ==========  ===========================
Run    Commit     Stage reached   WNS (ps)   TNS (ns)    Hold   Overflow  DRC  Cells      Area (um2)  Record
=====  =========  ==============  =========  ==========  =====  ========  ===  =========  ==========  ===========================
R01    5f91519    synthesis       n/a        n/a         n/a    n/a       n/a  211,649    n/r         first_synthesis.rst
R02    07e7a0c    placement       -164.4     -57.3       n/a    n/a       n/a  171,697    n/r         first_placement.rst
R03    cad91ba    placement       -149.7     -65.1       n/a    n/a       n/a  171,566    n/r         first_placement.rst
R04    b58922f    placement       -146.6     -16.3       n/a    n/a       n/a  181,543    n/r         placement_repipeline.rst
R05    d9caf36    GDS             -8.5       -0.01       6.0    859       2    214,974    35,823      first_full_pass.rst
R06    af8adc0    GDS             -26.5      -0.1        7.2    523       2    212,865    35,608      first_full_pass.rst
R07    1c258be    placement       -60.2      -1.2        n/a    n/a       n/a  180,806    n/r         first_full_pass.rst
R08    f0b1521    GDS             -27.4      -0.03       -26.1  406       2    218,210    37,180      first_full_pass.rst
R09    d832d87    GDS             -29.2      -0.03       2.8    493       2    218,142    37,148      first_full_pass.rst
R10    c1f64c7    GDS             -29.2      -0.03       2.8    493       2    218,142    37,148      routed_closure.rst
R11    bf19c52    GDS             40.5       0           3.5    477       0    216,434    37,041      routed_closure.rst
R12    see below  GDS             11.9       0           -0.2   430       0    214,482    36,766      routed_closure.rst
R13    3b590a4    GDS             11.9       0           9.7    430       0    214,779    36,790      routed_closure.rst
R14    6b00dbd    GDS             6.9        0           10.3   424       0    216,369    37,025      routed_closure.rst
R15    see below  GDS             -15.0      -0.0        9.6    271       0    213,327    36,637      coefficient_pins.rst
R16    02b12f4    GDS             42.0       0           9.4    2         0    216,765    37,049      signoff_r16.rst
R17    11dcecf    GDS             42.0       0           9.4    2         0    216,765    37,049      signoff_r17.rst
RL1    a2226a6    GDS             42.0       0           9.4    2         0    216,765    37,049      release_1_0.rst
RL2    45a032b    GDS             42.0       0           9.4    2         0    216,765    37,049      release_1_0_rl2.rst
R18    309afb9    GDS             89.9       0           7.5    n/r       0    216,411    37,014      chroma_order.rst
R19    fabc7f2    GDS             29.2       0           8.7    n/r       0    217,484    37,036      chroma_order.rst
R20    7e067dc    GDS             58.4       0           7.1    8         0    216,257    37,004      chroma_order.rst
R21    610ee7b    GDS             -16.6      -0.04       9.3    8         0    216,417    36,919      chroma_order.rst
R22    145701a    GDS             98.2       0           9.3    8         0    215,341    36,799      chroma_order.rst
RL3    3882702    GDS             98.2       0           9.3    8         0    215,341    36,799      release_rl3.rst
RL4    4317cce    GDS             98.2       0           9.3    8         0    215,341    36,799      release_1_1.rst
=====  =========  ==============  =========  ==========  =====  ========  ===  =========  ==========  ===========================

Cells are those of synthesis for R01 to R04 and R07, and of the routed
netlist from R05 on. n/r marks a figure that was not recorded. Placed slack
of the routed runs: R06 -65.0 ps (TNS -8.5 ns), R08 and R09 -103.2 ps (TNS
-4.6 ns), R11 -136.6 ps (TNS -5.7 ns), R12 and R13 +3.5 ps after the
placement's setup repair, R14 -21.2 ps (TNS -0.2 ns) with the port cells
held, R15 +5.5 ps. R10 rebuilt R09's files unchanged for the whole
sign-off and gave the same figures, as did R14 rebuilt from 5bd3d06. R15
moved the coefficient pins from 0f94feb and was not committed. R12 ran the placement repair of 15eab61
before the routed timing ECO of 3b590a4 existed. R16 placed at -51.8 ps (TNS -0.9 ns) after the
placement's setup repair, and its placement trials E1 to E13, each to
global routing, are in routing_congestion.rst. Sign-off read R16 at +45.7 ps of setup and +8.7 ps
of hold. R17 rebuilt R16's layout unchanged from a clean clone of 11dcecf,
and its whole sign-off passed. RL1, the release run of 1.0, rebuilt the
same A0 layout and B0 on it from a clean clone, and A0's whole sign-off
passed. RL2 rebuilt both again from a clean clone of 45a032b, and the
whole sign-off of each revision passed. R18 to R22 lay out the merged
chroma order of the prediction scheduler, and B0 is built on each from R20
on; R22 is the layout taken. RL3 rebuilt R22 and its B0 from a clean
clone of 3882702 for the whole sign-off of each revision. RL4, the release run of 1.1,
rebuilt both again from a clean clone of 4317cce, and the whole sign-off of
each revision passed. From R10 on, every gcell
edge over the adjusted capacity still had free tracks, so no edge was over
its real capacity.

The time of CI on a clean clone, and the faults planted to show that each
own check fails on a bad input, are recorded in ci_time.rst.

The hand-off views are not runs of the flow. The record of their timing
models on the A0 layout is ``handoff_models.rst``.

The B0 builds B1 to B7 on the routed A0 database are not runs of the flow
either. Their record is ``b0_eco.rst``, and B7 is B0's whole sign-off in
R17's build folder.

P1, the first attempt at the L2 bound with the prediction core busy, was
built to placement from a side branch and not taken. Its record is
``interleaved_prediction.rst``. P2, the second attempt, shares the CCLM luma
of a transform unit's Cb and Cr TBs and the DC unit between the planes and
announces CCLM TBs while the TB before them is predicted. It was built to
placement at 4 threads (57.6% at the floorplan and -2.1 ps placed on its
first netlist, 57.5% and -75.6 ps on its last) and not taken. Its record is
``interleaved_prediction_p2.rst``, with the whole change as
``interleaved_prediction_p2.patch``.

P3, an attempt at the same bound with one job context and preemption,
stopped before its RTL, because a suspended TB's references are kept
nowhere once the core has taken it, and keeping them needs a second store
of the 2,570 captured reference bits. Its record is
``preemptive_prediction.rst``.
