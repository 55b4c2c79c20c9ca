==========================================
RL1: release 1.0, A0 and B0 from one clone
==========================================

RL1 is the release run of 1.0. A clean clone of 1d347f9 was made into an
empty build folder, and ``make final`` and ``make b0-final`` built A0 and
then B0 to GDS from it (10.5 minutes, THREADS=8). While they ran, the
record run of section 9 of ``b0_eco.rst`` wrote B0's row of
``runs/signoff.csv``. The clone was then moved forward to a2226a6, which
adds only that row and its run record, and ``make signoff THREADS=8`` ran
the whole sign-off and every own check of A0 and then of B0. Make rebuilt
no stage, since no stage's inputs had changed. The machine ran nothing else
of weight during the sign-off.

A0's final DEF and B0's final DEF, and both synthesized netlists, are byte
for byte those of R17 and B7. The GDS files differ from theirs only in the
dates of the library and structure records.

A0
==

A0 ended with SIGNOFF PASS, and every own check passed.

::

  PASS  faults       6 of 6 items passed, 192 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS ilkley_cip: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  own check xcheck: pass
  own check gate-check: pass
  own check scan-check-final: pass
  own check clock-report: pass
  own check final-checks: pass

Its figures equal R17's. The bench now holds the long side extension case
file, and its runs took 43.6 s in all, over the 40 s that sign-off notes as
slowing gate-level simulation and mutants.

B0
==

B0 passed 29 checks and failed the record check alone, so it ended with
SIGNOFF FAIL. Its frozen check passed every item with the 44 excepted nets
of ``b0_eco.rst`` section 8.

::

  PASS  frozen       7 of 7 items passed, 734 s
          note: layer/M1: frozen.except allows 44 changes
  PASS  goals        6 of 6 items passed, 0 s
  FAIL  record       15 of 16 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): b0_logic_cells_added
  SIGNOFF FAIL ilkley_cip_b0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record run of B0 had been limited to the checks that give the main
figures, and goals was not among them, so the file held no value for the
goal figure ``b0_logic_cells_added``. Every one of the 14 figures that it
did hold lay within 2% of RL1's, most of them equal. A run with
``--record --only size,goals`` on RL1's views then wrote the missing figure
(-361) into the file, beside the other 14, and that file is committed. A
whole B0 run after it has not been made, so B0's record check has not yet
passed in a whole run.

B0's seven own checks all passed after the sign-off command, the
equivalence tool's proof of B0's routed netlist against the patched RTL
among them.

::

  own check b0-xcheck: pass
  own check b0-gate-check: pass
  own check b0-scan-check-final: pass
  own check b0-clock-report: pass
  own check b0-final-checks: pass
  own check b0-frozen-m1: pass
  own check b0-equivalence: pass
  missed: B0

``make signoff`` therefore failed on B0's sign-off verdict. The sign-off
and own checks of both revisions took 226 minutes.

The table gives B0's sign-off figures in RL1 beside B7's.

==============================  ===================  ===================
Figure                          B0 (B7)              B0 (RL1)
==============================  ===================  ===================
setup, func, SS                 +23.8 ps             +23.8 ps
setup, shift, SS                +280.9 ps            +280.9 ps
hold, both modes, FF            +8.7 ps              +8.7 ps
logic cells, by sign-off        179,828              179,828
cells added, moved, removed     0, 0, 0              0, 0, 0
nets rerouted                   46                   46
wire                            1.909 m              1.909 m
power                           120.6 mW             120.6 mW
static IR drop                  0.62%                0.62%
DRC, LVS, routing               pass                 pass
mutants, whole and control      28 of 30, 18 of 20   26 of 30, 18 of 20
coverage, lines and branches    99.7%, 99.6%         99.7%, 99.6%
``bench_ctu_cycles``            5,387                5,387
==============================  ===================  ===================

The mutant draw was the same in both runs. In B7, four mutants of the
whole draw hung the bench and were counted as caught. In RL1 two of them
were caught by a failing run, and two survived: a constant bit of the
transform's coefficient table (``itx_coef.sv``) and the reset term of a
receiver FIFO row's clock gate, which the clock gate check catches. B0's
four survivors are then A0's four (``routed_closure.rst``).

Open
====

B0's record check is to pass in a whole run with the completed record
file. The command's release bars were not run, since ``signoff/pending``
lists the L2 bound. ``make handoff`` was not run in RL1's build folder. The
hand-off views of ``handoff_models.rst`` were built from R17's and B7's
layouts, whose final DEFs RL1 rebuilt byte for byte.

The release run RL2 (``release_1_0_rl2.rst``) then ran both whole sign-off
runs again from a clean clone, with the completed record file. Both passed,
and ``make handoff`` ran in its build folder.
