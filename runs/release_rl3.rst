===================================================
RL3: release run of R22 and its B0 from one clone
===================================================

RL3 is the release run of the merged chroma order. A clean clone of
3882702 was made into an empty build folder, and ``make signoff
THREADS=8`` built A0 to GDS, ran its whole sign-off and own checks, then
built B0 on A0's routed database and ran B0's whole sign-off and own
checks. The run started at 12:45 UTC. The machine ran only short
simulations and one clock report beside it.

A0's final DEF and synthesized netlist are byte for byte those of R22 in
the build folder of ``runs/chroma_order.rst``.

1 A0
====

A0's sign-off passed 28 checks and failed the planted fault check on one
of its eight faults, so the run ended with SIGNOFF FAIL. Every own check
passed.

::

  PASS  slack        45 of 45 items passed, 2214 s
  PASS  mutants      2 of 2 items passed, 3137 s
  PASS  drc          3 of 3 items passed, 3154 s
  PASS  lvs          7 of 7 items passed, 4186 s
  PASS  routing      5 of 5 items passed, 5295 s
  FAIL  faults       7 of 8 items passed, 754 s
          fail slow_clock_leaf: the command exited with 2 and did not print 'ps over the 80 ps target'
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL ilkley_cip (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, antenna, rebuilt, levels

The fault slows a leaf buffer of the clock trunk, chosen by name, and
expects the own clock report to miss the skew target. In R22 that leaf,
``clkbuf_leaf_1_clock_trunk_*``, drives a single load, so the skew rose
only from 43.7 ps to 51.3 ps. The report still failed, on a port register
26.1 ps from the mean in shift mode at SS, which the 25 ps rule of
cdd5c58 catches, but without the line that the fault names. The fault now
slows trunk leaf 96, which has 31 loads in R22 (2011e11). On a copy of the
same final DEF the clock report then read 186.9 ps of skew at SS and
failed with ``MISS func SS: skew 186.9 ps over the 80 ps target``.
Sign-off's fault check, run alone on the same views in the build folder of
R22, then passed 8 of 8 items in 1,009 s.

The table gives A0's sign-off figures.

==============================  =============================
Figure                          Value
==============================  =============================
setup, func, SS                 +103.7 ps
setup, shift, SS                +278.7 ps
hold at FF, both modes          +9.3 ps
logic cells                     180,877
core clock at SS                339.6 ps latency, 39.5 ps skew
port registers from the mean    19.4 ps
static IR drop                  0.68%
mutants                         26 of 30, control 18 of 20
coverage, lines and branches    99.7%, 99.6%
bench_ctu_cycles                5,387
==============================  =============================

2 B0
====

B0's sign-off passed 28 checks and failed the record check on one of its
17 figures, so it ended with SIGNOFF FAIL.

::

  PASS  frozen       7 of 7 items passed, 959 s
  PASS  equiv        6 of 6 items passed, 986 s
  PASS  slack        45 of 45 items passed, 2900 s
  PASS  routing      5 of 5 items passed, 6428 s
  PASS  goals        6 of 6 items passed, 0 s
  FAIL  record       16 of 17 items passed, 0 s
          fail excepted_endpoints: 39230, recorded as 39232 (within 0.02)
  SIGNOFF FAIL ilkley_cip_b0 (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

B0's row of the record file was renewed without the constraint checks, on
the view that its endpoint counts lay within 2% of A0's new ones, but the
record check holds a count to 0.02, so the figure of the earlier B0 (39,232)
no longer matched the 39,230 of this one. A B0 run of the constraint checks
with ``--record`` renews it. B0's own checks ran after the sign-off, and had
not all ended when this record was written; in the build folder of R22 each
of the seven passed (``runs/chroma_order.rst``, section 6).

==============================  =============================
Figure                          B0
==============================  =============================
setup, func, SS                 +19.2 ps
setup, shift, SS                +278.6 ps
hold at FF, both modes          +9.3 ps
logic cells                     180,225, 652 under A0's
cells added, moved, removed     0, 0, 0
nets rerouted                   44
static IR drop                  0.68%
mutants                         26 of 30, control 18 of 20
coverage, lines and branches    99.7%, 99.6%
==============================  =============================

3 Open
======

No revision ended with SIGNOFF PASS in this run: A0 on the planted fault
that 2011e11 mends, B0 on the record figure above. A release run on a
commit that holds both mends is the next step.
