==================================================
R18 to R22: merged chroma order, new A0 and B0
==================================================

The prediction scheduler now hands every TB to the prediction core in the
merged chroma order (Cb k, Cr k, Cb k+1), after every earlier TB of the
other plane, where only CCLM TBs waited before (309afb9). Without it a TB
with no residual, or with its residual waiting, entered the core ahead of
an earlier TB of the other plane whose residual was still in the
transform, and held the core while its own group's ready was low. A filter
partition that waits for that earlier TB before raising the ready, as the
interface specification allows, then hung the block. With one plane
eligible at a time the round-robin pick between the planes had no use and
went.

The change needs a new A0 synthesis and layout, and B0 is rebuilt on it.
Five layouts were built from committed files in one build folder at 8
threads, each from synthesis to GDS in about 7 minutes.

1 Runs
======

The table gives the flow's own figures of each A0 layout (``make
stage-report``: setup at SS in functional mode, hold at FF, extracted
parasitics) and what B0's two change scripts did on it.

=====  =======  =========  ====  ========  =====  =======  ====================================
Run    Commit   WNS (ps)   Hold  Overflow  DRC    Cells    B0 on it
=====  =======  =========  ====  ========  =====  =======  ====================================
R18    309afb9  +89.9      7.5   n/r       0      216,411  Change 1 stopped: no net held grant[0]
R19    fabc7f2  +29.2      8.7   n/r       0      217,484  signal search: luma_clear not found
R20    7e067dc  +58.4      7.1   8         0      216,257  built; equivalence inconclusive
R21    610ee7b  -16.6      9.3   8         0      216,417  built; equivalence inconclusive
R22    145701a  +98.2      9.3   8         0      215,341  built; equivalent after ef0abb9
=====  =======  =========  ====  ========  =====  =======  ====================================

Overflow counts the global router's tracks over the adjusted capacity (8
gcell edges, each with free tracks) and DRC the detailed router's count.
Cells are those of the routed netlist. n/r marks a figure that was not
read before the next build replaced the layout.

2 B0 on the new netlist
=======================

B0's scripts find A0's signals in the routed netlist by simulation and
rewire spare cells around them. Three faults of that hand-over showed on
the new netlist, none of them in B0's RTL.

* Synthesis folded ``grant[0]`` of the transform arbiter into its readers
  (R18), and then held ``luma_clear`` in no net or pair of nets (R19). Both
  are now kept as nets by a ``keep`` attribute in A0's RTL (fabc7f2,
  7e067dc), which changes no function.
* The arbiter's round robin was a ``unique case`` on ``last_grant``, whose
  unreachable values synthesis used as don't-cares. In R20 the gates
  granted two loops where bits 0 and 1 are both set, an order that B0's
  patched RTL cannot state, so the equivalence tool found no relation
  between B0's registers and its RTL's. The case is now a plain priority
  case (610ee7b), and the Change 1 patch keeps A0's order.
* The next value of ``last_grant`` read ``grant[1]`` apart from the header
  select, and Change 1 cut only ``grant[0]`` and the header selects, so the
  favoured grant did not reach it (R21, R22). Every bit of the grant is now
  cut (ef0abb9). The tool then proved B0's routed netlist equal to the
  patched RTL in mode replace.

::

  ECO change1: 11 spares used, 22 nets routed again
  ECO change2: 9 spares used, 21 nets routed again
  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace

3 Reset outputs in R21
======================

R21 missed setup at SS on three outputs that the core reset forces low.
The functional path runs from ``core_rst_n`` through the test mode bypass
of the reset synchronizer to the output gates, within the 1,000 ps bound
less the output budget:

::

  core_rst_n (in)                       8.3
  input229/Y (BUFx6f_ASAP7_75t_SL)     30.9
  hold48875 ... hold48881 (7 buffers) 312.5
  _348_/Y (OA222x2_ASAP7_75t_SL)      380.3
  output367/Y (BUFx12f_ASAP7_75t_SL)  493.0
  chroma_cb_valid (out)               496.6   required 480.0   slack -16.6
  coef_ready (out)                    607.8   required 600.0   slack -7.8

The seven buffers came from the shift mode hold repair, which delays the
raw reset for the removal check of the synchronizer's clear pins and had
put them at the input, where the output path shares them. Since they are
kept, the routed ECO could not touch them. The shift hold script now gives
the clear pins a net of their own before the repair (145701a). In R22 the
repair delays only that branch (49 buffers in all), and the layout reads
+98.2 ps at SS and +9.3 ps of hold at FF.

4 Clock report on R22
=====================

The own clock report now makes a port register more than 25 ps from the
mean arrival a miss in every mode and corner (cdd5c58). On R22 it passed,
with the worst port register 24.0 ps early in shift mode at SS, 349.9 ps
of mean insertion and 42.6 ps of skew at SS. With the target set to 20 ps
(``CLOCK_PORT_SPREAD_PS=20``) the same report failed as it should:

::

  MISS shift SS: port register u_pred/u_cr_residual.entry[0][20]$_SDFFE_PP0P_/CLK lies -24.0 ps from the mean, over the 20 ps target
  CLOCK REPORT FAIL

5 Testbench
===========

Three directed cases hold one group's ready low in the middle of a TB and
require the other group's earlier TB within 320 cycles (``lane_hold_cr``,
``lane_hold_cb``, ``lane_hold_act``). On the scheduler of db8931c the
latency run failed with exactly these three errors, and on 309afb9 it
passed, in Verilator and in the simulator alike:

::

  lane_hold_cr: Cb TB 0 ... had not left 320 cycles after the ready of Cr TB 0 fell at beat 1
  lane_hold_cb: Cr TB 0 ... had not left 320 cycles after the ready of Cb TB 1 fell at beat 2
  lane_hold_act: Cr TB 0 ... had not left 320 cycles after the ready of Cb TB 1 fell at beat 1

The mutant check then caught 25 of 30 mutants of the whole draw, one short
of its bar. The new survivor changes one side reference entry of a
horizontal mode (``pred_core_refs.sv``, ``swap`` stuck at 0), which a
wide-angle case had caught. The cause was in the testbench: the case file
reader of 44b365d dropped the coefficient style of a line that ends
without a DC value, so that case lost its saturated references. The
reader is mended (b4f5b6b), and a far top reference case (c11f3c8) catches
the mutant in both planes without depending on a random draw. The check
then caught 26 of 30 and 18 of 20 in the control draw, and every bench run
passed with ``bench_ctu_cycles`` at 5,387.

6 Sign-off in parts
==================

Sign-off ran on R22 and its B0 in the build folder of these runs, in parts
rather than as one whole run. Runs with ``--record`` renewed the record
file's figures: on A0 the bench, size, placement, slack, power, routing
and constraint checks (sdc, constrained, exceptions), and on B0 the bench,
size, placement, slack, power, routing, frozen and goal checks. A further
A0 run passed the lock, design, structure, grid and crossing checks before
the machine ran out of memory, with a B0 run beside it, and stopped it.
Every check that ran passed, but for two that the runs themselves caused:
B0's goal on logic cells still counted against A0's old total (fixed in
3882702, then -652 against the bar of 30), and the frozen check's list of
excepted nets was that of an earlier B0 (fixed in e73012f, then 7 of 7).

::

  A0  setup_slack_func_SS_ns=0.103655  setup_slack_shift_SS_ns=0.278712  hold_slack_ns=0.009284
      logic_cells=180877  power_mw=119.61  wire_length_um=1.80726e+06  bench_ctu_cycles=5387
  B0  setup_slack_func_SS_ns=0.019219  setup_slack_shift_SS_ns=0.2786   hold_slack_ns=0.009284
      logic_cells=180225  b0_logic_cells_added=-652  wire_length_um=1.80763e+06
  PASS  frozen       7 of 7 items passed, 349 s
          note: layer/M1: frozen.except allows 43 changes

B0's setup slack at SS falls to +19.2 ps because Change 1 puts one gate on
the transform grant's path. Every own check of both revisions passed (A0:
xcheck, gate-check, scan-check-final, clock-report, final-checks; B0: the
same on its views, b0-frozen-m1 and b0-equivalence). The coverage,
gate-level simulation, equivalence, IR drop, DRC, LVS, clock, electrical
and fault checks of sign-off did not run on these layouts here.
