=================================================
RL2: release 1.0, A0 and B0 pass from one clone
=================================================

RL2 is the release run of 1.0. A clean clone of 45a032b was made into an
empty build folder, and ``make signoff THREADS=8`` built A0 to GDS, ran its
whole sign-off and own checks, then built B0 on A0's routed database and
ran B0's whole sign-off and own checks. The commit differs from RL1's
(a2226a6) only in run records and the README, so the design, constraint
and flow files are RL1's. The run started at 14:50 and ended at 18:36 UTC
(225 minutes) with exit status 0. Beside it the machine ran only short
simulations of the testbench and of the clock gate check.

The table gives the time of each part of the run.

====================================  ==========
Part                                  Minutes
====================================  ==========
A0, synthesis to final DEF and GDS    6
A0 sign-off, then planted faults      98
A0 own checks                         10
B0, patched synthesis, two ECOs, GDS  2
B0 sign-off                           98
B0 own checks                         11
====================================  ==========

A0's final DEF, its synthesized netlist and B0's final DEF are byte for
byte those of RL1, and so of R17 and B7.

1. Sign-off
===========

Both revisions ended with SIGNOFF PASS. B0's record check now compares 17
figures, B0's goal figure among them, with the record file.

::

  PASS  faults       6 of 6 items passed, 223 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS ilkley_cip: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  PASS  frozen       7 of 7 items passed, 704 s
          note: layer/M1: frozen.except allows 44 changes
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS ilkley_cip_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

B0's bench note says that its runs took 43 s in all, over the 40 s at
which gate-level simulation and mutants slow down. A0's runs took 29.4 s.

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

The table gives the sign-off figures of both revisions in RL2. Every one
equals RL1's.

==============================  ===================  ===================
Figure                          A0 (RL2)             B0 (RL2)
==============================  ===================  ===================
setup, func, SS                 +45.7 ps             +23.8 ps
setup, shift, SS                +280.7 ps            +280.9 ps
hold, both modes, FF            +8.7 ps              +8.7 ps
logic cells, by sign-off        180,189              179,828
cells added, moved, removed     n/a                  0, 0, 0
nets rerouted                   n/a                  46
wire                            1.908 m              1.909 m
power                           120.6 mW             120.6 mW
static IR drop                  0.62%                0.62%
clock insertion, skew at SS     345.1 ps, 39.0 ps    345.1 ps, 39.0 ps
port registers from the mean    22.2 ps              22.2 ps
DRC, LVS, routing               pass                 pass
mutants, whole and control      26 of 30, 18 of 20   26 of 30, 18 of 20
coverage, lines and branches    99.7%, 99.6%         99.7%, 99.6%
``bench_ctu_cycles``            5,387                5,387
==============================  ===================  ===================

The clock figures here are sign-off's. The own clock report gives 349.9 ps
of insertion delay and 39.9 ps of skew, as in RL1.

4. Hand-off views
=================

``make handoff THREADS=4`` then ran in RL2's build folder (214 s for both
revisions). It wrote the GDS, abstract, netlists, SPEF and Liberty at SS,
TT and FF, the constraints of both modes and the pin order of A0 and B0 in
``build/handoff``, and each revision's read-back check passed with the
figures of ``handoff_models.rst``.

::

  lef-size         pass 364.660 x 244.559 um, die 364.660 x 244.559 um
  pin-order        pass 470 signal ports, supplies VSS VDD
  model-SS         pass model against flat timing -35.4 to -9.1 ps in 1136 figures, limit 40 ps either way
  model-TT         pass model against flat timing -26.9 to -6.4 ps in 1136 figures, limit 40 ps either way
  model-FF         pass model against flat timing -22.6 to -4.9 ps in 1136 figures, limit 40 ps either way
  HANDOFF CHECK PASS

B0's check gave the same figures except ``model-FF``, at -22.7 to -4.9 ps.

5. Open
=======

The block is not signed off. The specification's L2 bound is missed while
the prediction core is busy and stays in ``signoff/pending`` after three
attempts, so the command's release bars (``signoff run --release``), which
allow nothing open, were not run. The six mutants that survive are
discussed in ``tb/plan.rst`` (section Mutants). The two of them that only
the clock gate check catches became planted faults after the release
(``ci_time.rst``, section 2), so A0's next whole run plants eight faults.
