==============================================
CI time on a clean clone, and planted faults
==============================================

1 CI time
=========

CI (``.ci/run``) runs the sign-off's lock, design, bench, mutant and
coverage checks beside the flow through placement, then the early sign-off,
the equivalence check of the placed netlist and the placement checks. The
specification aims at 20 minutes. The runs below started from an empty
build folder: C1 at 3fefdd8, before the change, in the working tree, and C2
at fb26c59 and C3 at 429582d on clean clones with an empty ``HOME``, as CI
runs them. Each ran on the shared 15-core machine beside other layout runs,
so the times are upper bounds. The one-minute load average lay between 5
and 29 during C1, between 11.5 and 30.9 (mean 24.0) during C2, and between
8.0 and 39.5 (mean 21.2) during C3.

1.1 Step times
--------------

The table gives the start and end of each step in seconds from the start
of the run. A step ends where CI collected it, so the bench of C3 may have
ended before 1151 s.

====================================  ============  ============  ============
Step                                  C1            C2            C3
====================================  ============  ============  ============
cores, bench and flow                 4 and 4       9 and 6       9 and 6
synthesis                             0 to 34       0 to 46       0 to 50
flow to detailed placement and DEF    34 to 241     46 to 258     50 to 248
setup repair and its DEF              241 to 338    not run       not run
placement checks                      338 to 371    258 to 294    248 to 284
equivalence of the placed netlist     371 to 519    258 to 443    248 to 1004
early sign-off                        519 to 1335   258 to 961    248 to 1151
bench, coverage and mutants           0 to 1335     0 to 1000     0 to 1151
mutants alone (sign-off's figure)     1321          998           1033
whole run                             1335          1000          1151, failed
====================================  ============  ============  ============

1.2 Cause
---------

In C1 the two halves of CI ended together. The early sign-off took 816 s
and started only after the setup repair, the placement checks and the
equivalence check had run in turn. Its time goes to six timing sessions of
one thread each (both modes at SS, TT and FF, about 7 minutes) and then two
audits of the exceptions at SS (about 6 minutes), which the sign-off
command sets. On the other side the mutants took 1321 s on four cores.

1.3 Fix
-------

CI now stops the flow at detailed placement (``PLACED_STAGE=3_5_place_dp``)
and leaves out the setup repair, which serves timing that CI doesn't judge.
Global placement alone is not enough, because its cells are off their rows
and the placement checks then fail. On C1's ``3_3_place_gp.odb`` the check
of the functional mode found three failures, the legality of the placement
and the connection of each supply to the grid
(``check_flow (func): 3 failures``).

The same checks passed on ``3_5_place_dp.odb``, and the equivalence check
proves its netlist, the last of CI's flow, equal to the RTL (exit 0 in
C2). ``make place`` still runs the repair for the rest of the flow.

The early sign-off, the equivalence check and the placement checks then run
side by side on that stage, so the early sign-off starts at 258 s instead of
519 s. The flow takes six cores through placement and hands them to the
early sign-off, and the bench's sign-off run takes the other nine from the
start (``-j 9`` of the 15 that ``nproc`` gives, or of ``THREADS`` where it is
set). The three makes share one build, so the make include now writes each
stamp through a temporary file of its own process.

The bench's runs, the mutants and the coverage are unchanged. The sign-off
command builds the bench four times in Verilator (bench, two coverage
builds, mutants) and passes an empty ``OBJCACHE`` to each build, so no
compiled object is shared between them.

1.4 Equivalence in C3
---------------------

C3 failed on the equivalence check alone, on the same netlist that passed
in C2 and in the working tree (the placed netlists and the reference were
equal byte for byte). At two threads and a load average of up to 39, the
equivalence tool left out its register search about 300 s in, as past its
share of time, memory or disk, and ended at 756 s with no answer (exit 2).
A whole sign-off of another build started during C3, and half an hour
later held about 30 GB of the machine's 47 GB. The tool does not say which
share ran out.

CI now gives the equivalence check four cores, as before the change, and
its budget is the equivalence tool's default of two hours instead of one,
since each of its searches gets a share of that budget. The check then
passed in the working tree in 118 s at a load average of about 15. This
covers a shortage of time only. A later run in the working tree, after
main's placement changes were merged, was killed by the kernel when the
machine ran out of memory, with no verdict. The setting has not run on a
clean clone.

1.5 Not checked
---------------

No run was made on an idle machine. C1 ran in the working tree rather than
a clean clone. The lock check had nothing to compare in C2 and C3, since a
clone in ``/tmp`` has no locked files beside it, and passed in C1.

All three runs predate the merge of main's placement changes (542314c),
which add placement regions and a routability aim. After the merge, in the
working tree at four threads, the flow reached detailed placement in 177 s
and the placement checks and the early sign-off's tap check passed. The
early sign-off's timing part and the equivalence check did not finish, since
the machine ran out of memory and processes were killed, so CI's time after
the merge is not measured.

2 Planted faults
================

Each check that the project writes was run once on a bad input, as a
``[[fault]]`` of ``signoff/ilkley_cip.toml``. The check reads its damaged
input as it stands (``AS_BUILT=1``), so nothing is rebuilt in the copy.
``signoff run signoff/ilkley_cip.toml --only faults -j 3`` planted each
fault in a copy of the project and its build, and ran each command on a
clean copy too, where every check passed. The build held the routed A0
database (``6_final.def``, ``6_final.v`` and ``6_final.spef``) and the
floorplan database of C1. The result was ``PASS faults 6 of 6 items passed,
251 s``.

The faults are listed in the table.

==========================  ====================  ==============================================
Fault                       Check                 Bad input
==========================  ====================  ==============================================
``turned_sram``             floorplan check       the first transpose SRAM of ``2_floorplan.odb``
                                                  turned to R180 about its centre
``pin_off_edge``            final-layout check    ``chroma_cb_valid`` moved to the west edge in
                                                  ``6_final.def``
``slow_clock_leaf``         clock report          the core clock's leaf buffer
                                                  ``clkbuf_leaf_1_clock_trunk_*`` swapped for
                                                  HB1xp67 in ``6_final.def``, which delays the
                                                  clock pins of its registers
``broken_chain``            scan shift run        the scan input of the spare flop
                                                  ``spare_0_13`` tied to the spares' low net in
                                                  ``6_final.v``
``falling_edge_scan_flop``  scan shift run        ``spare_0_13`` given the falling-edge scan flop
                                                  SDFLx1, which the trace accepts
``xcheck_fabric_reset``     four-state run        ``tests/faults/xcheck_fabric_reset.patch``
                                                  drops the reset of the AHB response registers
==========================  ====================  ==============================================

The failing lines, in the order of the table:

::

  FAIL macro u_itx/u_tpose.g_slot\[0\].u_sram.u_ram stands R180, not upright with its pins to the side
  pin-edges     FAIL 1 of 470 signal pins off their edge, layer or place: pin chroma_cb_valid lies on the west edge, not the east edge
  MISS func SS: skew 197.7 ps over the 80 ps target
  scan: chain 0: broken after 5874 flops from the scan output, at spare_0_6/L (TIELOx1_ASAP7_75t_R)
  scan: chain 0 behaves as 5987 flops not inverting
  SCAN FAIL
  xcheck: hreadyout unknown in 200 samples, the last at 518.750 ns

The slow leaf moved the clock report at SS in the functional mode as the
next table shows.

=================================  ==========  ==========
Figure (ps)                        A0          slow leaf
=================================  ==========  ==========
mean register insertion            349.9       350.0
latest register arrival            371.1       528.9
skew                               39.9        197.7
worst clock slew                   71.9        445.7
=================================  ==========  ==========

Two faults were added after release 1.0 (a7436dd). They are the two
mutants that survive the bench and change only a gated clock (``tb/plan.rst``,
section Mutants), written as patches of the RTL, and the clock gate check
must catch each. ``signoff run signoff/ilkley_cip.toml --only faults -j 8``
in RL2's build folder at f5c0571 gave ``PASS faults 8 of 8 items passed,
638 s``, with these failing lines:

::

  GATE ERROR at 2100: ilkley_cip_gates_tb.u_bench.dut.u_coef_rx.g_loop[0].u_coef_fifo.g_row[0].u_row.u_gate.u_icg did not pass the core edge at 1600 in the core reset
  GATE ERROR at 7168100: the luma sequencer's clock ran at core cycle 7119 in a picture without CCLM, away from any luma request

==========================  ====================  ==============================================
Fault                       Check                 Bad input
==========================  ====================  ==============================================
``gate_row_reset``          clock gate check      ``tests/faults/gate_row_reset.patch`` drops
                                                  the reset term of the coefficient FIFO rows'
                                                  clock gates
``gate_luma_open``          clock gate check      ``tests/faults/gate_luma_open.patch`` holds the
                                                  luma sequencer's clock gate open
==========================  ====================  ==============================================

The pin fault exercises the pin-edge part of ``flow/check_floorplan.tcl``
too, which the final-layout check runs in a session of its own. The
final-layout check's other targets (utilization, outline, SLVT share,
spares, signal layers) and the clock report's slew limit have no planted
fault here. The constraints set no slew limit on clock paths, so the report
prints that limit as none and judges no slew.

3 Run after the merges
======================

C4 ran ``.ci/run`` on a clean clone of 675414c with an empty ``HOME`` and
``THREADS=8``, while R16's whole sign-off held most of the memory and the
other runs of the machine had been moved to a low priority. It took 1098 s
(18.3 minutes) and failed on the equivalence check alone.

================================  ==========
Step                              C4 (s)
================================  ==========
flow to detailed placement        1 to 263
placement checks                  263 to 303
equivalence                       263 to 757, no verdict
early sign-off                    263 to 1009
clock gate check                  0 to 1009
bench, coverage and mutants       0 to 1098
================================  ==========

The equivalence check again ended without a verdict, as in C3, and said
that its last method had passed its share of time, memory or disk. The
machine had under 1 GB of free memory then, and the kernel ended two other
equivalence runs for want of memory in the same minutes. The same check,
run again alone in that clone (``make equivalence THREADS=4`` with the same
placed stage), proved the netlist equal in about 6 minutes. CI on a machine
of its own has not been timed after these merges.

C5 ran the same way on a clean clone of 55dd35c, with the machine otherwise
idle and ``THREADS`` left to ``nproc`` (15). It passed in 677 s (11.3
minutes): the flow reached detailed placement at 166 s, the equivalence
check proved the placed netlist at 282 s, and the early sign-off, the clock
gate check and the bench with its mutants and coverage ended at 677 s.

C6 ran the same way on a clean clone of f37efe0, the first landing with the
B0 whole-run changes, the merged bench and the P2 record, while B0's own
checks ran beside it. It passed in 571 s (9.5 minutes). A first try of the
same clone, started while B0's whole sign-off held most of the memory, lost
its bench and equivalence steps to the kernel's out-of-memory killer and
failed. It is not a fault of the checks.

C7 is the landing CI of a8f6ec4, which failed after 413 s. Its early
sign-off stopped at the constraints and exceptions checks, where the timing
tool exited with status 1 and wrote no output. The steps that had ended before it
passed (flow to detailed placement, placement checks, equivalence proven). The machine's disk then had 3.1 GB free, with old build folders of
earlier trials on it, so the timing tool most likely could not write its
files. The folders were removed, leaving 81 GB free, and CI was run again on
a clean clone of the same commit, beside B0's record run. It passed in 645 s
(10.7 minutes): flow to detailed placement 140 s, equivalence proven at
244 s, early sign-off, clock gate check and bench with mutants and coverage
ended at 645 s. The cause of the first failure was not proven, since its
log ends at the tool's exit status.

C8 ran on a clean clone of a2226a6, the release commit, after the release
run had ended. It passed in 590 s (9.8 minutes). A first try of the same
clone, started while B0's whole sign-off ran, ended without an equivalence
verdict after the kernel's out-of-memory killer stopped one of the
equivalence tool's processes, as in C4.

C9 ran on a clean clone of 9319ec1, after the release run RL2 and its
fault check had ended, with the machine otherwise idle. It passed in 544 s
(9.1 minutes). The bench's mutant check still lists the six survivors of
``tb/plan.rst`` (section Mutants) and passes sign-off's bars.

C10 ran on a clean clone of d76b9b9, the record of release 1.1, after its
release run RL4 had ended, with an empty ``HOME``, ``THREADS`` left to
``nproc`` (15) and the machine otherwise idle. It passed in 646 s (10.8
minutes). The mutant check lists six survivors, four of the whole draw and
two of the control draw, and passes sign-off's bars.
