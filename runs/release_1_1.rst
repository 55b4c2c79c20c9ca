===================================================
RL4: release 1.1, A0 and B0 pass from one clone
===================================================

RL4 is the release run of 1.1, the release of the merged chroma order. A
clean clone of 4317cce was made into an empty build folder, and ``make
signoff THREADS=8`` built A0 to GDS, ran its whole sign-off and own
checks, then built B0 on A0's routed database and ran B0's whole sign-off
and own checks. The commit differs from RL3's (3882702) in the planted
fault ``slow_clock_leaf`` (2011e11), in B0's two endpoint counts in
``runs/signoff.csv`` (4317cce) and in run records and the README, so the
design, constraint and flow files are RL3's. The run started at 17:57 and
ended at 22:16 UTC (259 minutes). Its exit status was not kept; make printed no
error, and the run ended with the last own check of B0. Nothing else ran
on the machine beside it. The clone had no locked limits beside it, so the
lock check of both revisions was not applicable, as in RL3; the limits in
``signoff/`` are the locked ones, and the lock check passed on them in the
build folder of R22.

The table gives the time of each part of the run, from the times of the
files that each part wrote.

====================================  ==========
Part                                  Minutes
====================================  ==========
A0, synthesis to final DEF and GDS    8
A0 sign-off, then planted faults      115
A0 own checks                         11
B0, patched synthesis, two ECOs, GDS  3
B0 sign-off                           106
B0 own checks                         16
====================================  ==========

A0's final DEF and synthesized netlist, and B0's final DEF, are byte for
byte those of R22 and of B0 on it in the build folder of
``runs/chroma_order.rst``, and so those of RL3.

1. Sign-off
===========

Both revisions ended with SIGNOFF PASS.

::

  PASS  slack        45 of 45 items passed, 2336 s
  PASS  routing      5 of 5 items passed, 6042 s
  PASS  faults       8 of 8 items passed, 857 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS ilkley_cip: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

  PASS  frozen       7 of 7 items passed, 795 s
          note: layer/M1: frozen.except allows 43 changes
  PASS  slack        45 of 45 items passed, 3014 s
  PASS  routing      5 of 5 items passed, 6388 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ilkley_cip_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

RL3's two misses are gone: the planted fault ``slow_clock_leaf`` now slows
a trunk leaf with 31 loads, and the own clock report failed on it with the
skew line that the fault names; B0's record check found its endpoint counts
as 4317cce recorded them.

2. Own checks
=============

Every own check of both revisions passed.

::

  own check xcheck: pass
  own check gate-check: pass
  own check scan-check-final: pass
  own check clock-report: pass
  own check final-checks: pass
  own check b0-xcheck: pass
  own check b0-gate-check: pass
  own check b0-scan-check-final: pass
  own check b0-clock-report: pass
  own check b0-final-checks: pass
  own check b0-frozen-m1: pass
  own check b0-equivalence: pass

3. Figures
==========

The table gives the sign-off figures of both revisions in RL4. Every one
equals RL3's.

==============================  ================================  ================================
Figure                          A0 (RL4)                          B0 (RL4)
==============================  ================================  ================================
setup, func, SS                 +103.7 ps                         +19.2 ps
setup, shift, SS                +278.7 ps                         +278.6 ps
hold at FF, both modes          +9.3 ps                           +9.3 ps
logic cells                     180,877                           180,225, 652 under A0's
core clock at SS                339.6 ps latency, 39.5 ps skew    339.6 ps latency, 39.5 ps skew
port registers from the mean    19.4 ps                           19.4 ps
static IR drop                  0.68%                             0.68%
mutants                         26 of 30, control 18 of 20        26 of 30, control 18 of 20
coverage, lines and branches    99.7%, 99.6%                      99.7%, 99.6%
bench_ctu_cycles                5,387                             5,387
==============================  ================================  ================================

4. What stays open
==================

The block is not signed off. ``signoff/pending`` still lists
``loop_bound_l2`` and ``lane_groups``, and the command's release bars
(``signoff run --release``), which allow nothing open, were not run.
