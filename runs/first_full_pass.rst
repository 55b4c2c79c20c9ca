===========================================
R05 to R09 first routed layouts and sign-off
===========================================

R05 took the placed design through the clock tree, repair after the tree,
global and detailed routing, fill and the GDS merge for the first time. The
whole sign-off was then run on it, and R06 to R09 fixed what that run and
the own checks showed. R09 is the layout of the RTL freeze (626456a).

Routing
=======

The first global route stopped on an invalid pin placement: the scan
stitching had moved ``scan_in[8]`` and ``scan_out[8]`` onto the positions of
``hwdata[9]`` and ``hrdata[18]``, which the pin placer had taken before it.
Scan ports now step along the south edge to the nearest position three
tracks clear of every other pin (6a883b6). After that every run routed in
about seven minutes at 8 threads, with two violations left by the detailed
router and no overflow beyond the global router's adjusted capacity.

==================================  ========  ========  ========  ========
Figure                              R05       R06       R08       R09
==================================  ========  ========  ========  ========
setup WNS, func, SS (ps)            -8.5      -26.5     -27.4     -29.2
failing setup endpoints             1         4         1         1
hold WNS, func, FF (ps)             6.0       7.2       3.4       2.8
hold WNS, shift, FF (ps)            n/r       n/r       -26.1     2.8
mean insertion delay, SS (ps)       394.0     336.9     n/r       345.3
skew, SS (ps)                       54.9      43.6      n/r       46.4
SLVT share                          0%        13.5%     n/r       9.3%
==================================  ========  ========  ========  ========

These are the flow's own figures from ``make stage-report`` and ``make
clock-report``. Sign-off's slack check judged R05 as met (below).

Clock tree
==========

With LVT buffers the tree's mean insertion delay at SS was 394 ps against
the 350 ps target. The trunk and tree buffers were changed to SLVT (af8adc0),
which gave 336.9 ps (R06) and 345.3 ps (R09), with skew of 44 to 46 ps and
the port registers within 18.4 ps of the mean in the functional mode. Repair
may use SLVT cells as well, and took 9.3% of the cells in R09.

Synthesis aim
=============

Placed setup at R06 was -65.0 ps. Synthesis reported that the reset
synchronizer's path to ``coef_ready`` missed by 123 ps, because a port
budget on the real clock lost the whole estimated tree depth at an output
before the tree existed, and it relaxed its aim for the clock. Synthesis now
times the budgets from virtual clocks of the same periods, as they count
from the registers' edge, and aims with a 10% late derate (eb0696b,
1c258be). Placed setup went to -60.2 ps (R07, TNS from -8.5 to -1.2 ns).
The derate alone, without the virtual clocks, gave -132.0 ps, and high
effort gave -91.4 ps; neither was kept.

The transform's third adder stage (6a20771) then cleared ``u_itx`` at
placement (+11.8 ps). The prediction unit's worst placed path moves between
runs with any change: -60.2 ps in R07 and -103.2 ps in R08, where the CCLM
product register ends it. Repair after the tree closes it in every run.

Shift-mode removal
==================

R08 failed removal at FF in shift mode at the reset synchronizer, where the
tester drives ``core_rst_n`` directly (-26.1 ps). The shift-mode hold repair
after the tree had left it at +10 ps, and routing took 36 ps. The repair
session now treats the raw reset as 60 ps early (d832d87), and R09 reads
+2.8 ps.

First whole sign-off (R05)
==========================

The whole ``signoff run`` on R05 ran for 52 minutes before the DRC deck's
process was stopped for lack of memory, with the testbenches of other work
running beside it, and the run ended without a verdict. What had finished:

==============  ======  =========================================================
Check           Result  Finding
==============  ======  =========================================================
size            FAIL    181,000 cells, above 1.5 times the planned 100,000
structure       FAIL    nine unread AHB inputs not listed (``hburst``, ``hprot``,
                        ``hmastlock``, ``htrans[0]``)
crossings       FAIL    no entries: the register crossing, both resets, and the
                        raw core reset reaching every core register
equiv, rtl      FAIL    scan flops and chains that layout adds were not declared
design, bench   PASS
coverage        PASS    98.9% of lines, 98.8% of branches
lvs             PASS    7 of 7
placement       PASS    4 of 4
grid, power     PASS    static drop within 2% on each rail
electrical      PASS    13 of 13
corners         PASS    11 of 11
slack           PASS    45 of 45, every mode and corner
gatesim         PASS    24 of 24
==============  ======  =========================================================

The raw core reset reaches every core register twice: through the clear of
the reset synchronizer's second stage, which asserts the reset
asynchronously by design, and through a consensus term that synthesis kept
in the test bypass multiplexer. Its crossing entry gives that reason. The
unread inputs, crossings and inserted scan were listed in the sign-off
configuration (128ad3d). Neither needed an RTL change.

Not checked
===========

DRC, routing, clocks, IR drop, mutants and the timing constraint checks did
not finish on R05, and a whole run on R10 was stopped to make room for the
fixes that R10's own figures called for. The first whole run that finished
was on R13, recorded with the routed closure runs.
