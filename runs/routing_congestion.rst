========================================
Routing congestion and the link region
========================================

R14's global route ended with 424 tracks over the adjusted capacity, and
detailed routing was started from it. This record finds where the overflow
lay, gives the trials that were run to remove it, and the settings that R16
took from them. Every trial ran the flow from a3e778d (the outline held from
the RTL freeze) to global routing, with the change named in the table and
nothing else. E1 repeated R14's settings and gave its figures exactly.

1 Where the overflow lay
========================

The map sums each report's overflow over 30 um bins (``flow/congestion_map.py``
on the congestion report after the global route's last repair). In E1 every
overflowing edge lies in the prediction region, x 210 to 330 um and y 60 to
150 um, under the line memory SRAMs but not at their pin edges. The nets on
those edges are the prediction unit's (4,474) and repair buffers' (3,230).
By layer: M4 249, M2 118, M3 60, M6 41, M7 28, M5 23.

::

  E1 (= R14), 424 tracks on 377 edges, horizontal 345, vertical 79
  y   150     0    0    0    0    0    0    0    0    2    0    0    0    0
  y   120     0    0    0    0    0    0    0   43   60    3   10    0    0
  y    90     0    0    0    0    0    0    0   82   45   42    0    0    0
  y    60     0    0    0    0    0    0    0   38   97    1    0    0    0
  y    30     0    0    0    0    0    0    0    0    1    0    0    0    0
              x 0 to 365 um in 30 um bins

The nets there are the angle selects: the reference registers fan out
through wide AND-OR trees (OA332, OA331, AO222) to four lanes. The placer's
routability aim defaults to a demand of 1.0 of the capacity. It stops
swelling cells once its own estimate reaches that, and then the placement
repair, the clock tree, the global route's repair and hold padding add about
36,000 cells, many of them in the same region.

2 Trials
========

Placed slack is setup at SS after the placement's repair with ideal clocks.
Overflow is counted over the adjusted capacity after the first global route
and after the last repair. Setup (SS) and hold (FF) are in the functional
mode from global-route parasitics (``make stage-report STAGE=5_1_grt``).
E2 to E4 ran before the machine was replaced, and their figures after the
first route were not kept.

=====  ========================================  ======  ==========  =======  ======
Trial  Change                                    Placed  Overflow    Setup    Hold
=====  ========================================  ======  ==========  =======  ======
E1     none (R14's settings)                     -14.8   519, 424    -6.9     -3.4
E2     one site of padding on every u_pred cell  -89.6   n/r, 288    n/r      n/r
E3     routability aim 0.9                       -27.4   n/r, 76     +44.0    +7.6
E4     link region only                          -15.9   n/r, 1121   +31.0    +5.5
E5     aim 0.9 and link region                   -6.5    103, 69     -12.1    +0.3
E6     aim 0.8 and link region                   -51.8   4, 2        +35.0    +10.3
E7     aim 0.8                                   -32.3   7, 5        +6.4     -2.4
E8     E6, router rounds 30 to 100               -51.8   4, 2        +35.0    +10.3
E9     aim 0.75 and link region                  -56.5   3, 3        +9.1     +9.8
E10    E6, cells swell more steeply (3 for 2)    -4.5    13, 5       -119.8   +10.1
E11    E6, placement density 0.62 to 0.58        -54.0   5, 2        +37.0    +9.5
E12    E6, adjustment 0.20 on M4 to M7           -51.8   1, 1        +18.6    +10.3
E13    E6, a site each side of 8- and 9-pin      -9.3    5, 2        -11.5    +4.2
       cells
=====  ========================================  ======  ==========  =======  ======

Padding the whole unit (E2) cost 75 ps and left 288 tracks. A lower aim
removes almost all of the overflow, and 0.8 is the highest aim that does
(0.9 leaves 69 to 76 tracks). The link region (section 3) alone moved the
prediction region and made the overflow worse at the default aim (E4), but
with the lower aim it gave the best timing (E6 against E7). E6 was taken.

Two edges one track over the adjusted capacity remain in E6, both in the
prediction region (x 255 and 278 um), and neither is over its real
capacity. The router ends its rounds once every edge over the adjusted
capacity still has free tracks, so more rounds change nothing (E8, and the
log excerpt and note in ``tools/``). A denser or steeper swelling (E10,
E11), padding of the cells with the most pins (E13) and a smaller
adjustment on the upper layers (E12) each left one to five such edges and
lost setup or gained nothing. The residue moves from edge to edge between
these runs, so no further setting was tried.

3 The coefficient link
======================

In R14 the link's registers sat at (143, 16) um, 140 um from their pins at
the south end of the west edge, and the link's data crossed under the
transform and came back. E4 and E6 keep the 149 registers of
``u_coef_rx/u_link`` in a region of 20 um by 40 um at the core's southwest
corner (``flow/regions.tcl``), and the pin placement then puts the ``coef_``
pins beside them. ``flow/link_report.tcl`` measured both placements (slow
corner, placement parasitics, ideal clocks):

========================================  ===============  ===============
Figure                                    E7, no region    E6, region
========================================  ===============  ===============
link registers from the pins' centre      149 um           28 um
farthest link register                    188 um           45 um
receiver's centre of gravity              (161, 36) um     (88, 25) um
worst slack, pins to link registers       98.7 ps          187.4 ps
worst slack, link registers onwards       95.1 ps          74.1 ps
========================================  ===============  ===============

4 R16
=====

R16 is ``make signoff`` on a clean clone of 02b12f4, which commits E6's
settings. It gave E6's figures exactly at eight threads. Global routing
ended with the two edges above, and detailed routing with no violations.

::

  R16, 2 tracks on 2 edges, horizontal 2
  y   120     0    0    0    0    0    0    0    0    0    0    0    0    0
  y    90     0    0    0    0    0    0    0    0    1    0    0    0    0
  y    60     0    0    0    0    0    0    0    0    0    0    0    0    0
  y    30     0    0    0    0    0    0    0    0    0    0    0    0    0
  y     0     0    0    0    0    0    0    0    0    0    1    0    0    0

==========================  ===========  ===========
Figure                      R14          R16
==========================  ===========  ===========
overflow after first route  519          4
overflow after last repair  424          2
setup at global route       -6.9 ps      +35.0 ps
setup, extracted (SS)       +6.9 ps      +42.0 ps
hold, extracted (FF)        +10.3 ps     +9.4 ps
cells, routed netlist       216,369      216,765
cell area                   37,025 um2   37,049 um2
==========================  ===========  ===========

Not done: no trial placed a density screen over the two remaining edges,
since they moved between runs.
