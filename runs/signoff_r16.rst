==========================
Whole sign-off of R16
==========================

R16 is ``make signoff`` on a clean clone. The flow ran from 02b12f4 in about
14 minutes at eight threads and gave the figures of trial E6 of
``routing_congestion.rst``. The first sign-off run on it was stopped after
45 minutes, when the machine ran out of memory and the kernel ended the
sign-off command itself. By then its size check had found the routed layout
within the corrected planned size and asked for the size row of
``signoff/pending`` to go (``fail pending/cells: nothing fails under the
pending row``). The row was removed (ee4b79c) and the whole run was started
again from that commit, on the same build.

1 Result
========

The second run took 163 minutes at ``-j 8`` on a loaded machine and ended
``SIGNOFF FAIL``: 28 checks passed and the record failed.

::

  FAIL  record       14 of 16 items passed, 0 s
          fail setup_slack_ns: 0.045669, recorded as 0.006816 (within 0.02)
          fail wire_length_um: 1.9083e+06, recorded as 1.8258e+06 (within 3.65e+04)
  SIGNOFF FAIL ilkley_cip (not signed off): 28 passed; failed: record; not
  applicable: frozen, antenna, rebuilt, levels, faults

The record compares the run's figures with ``runs/signoff.csv``, which
still held R14's. R16 gains 38.9 ps of setup and uses 4.5% more wire, from
the lower routability aim and the link region. ``runs/signoff.csv`` now
holds R16's figures (ed67bf0). No whole run has been made since, so the
design is not signed off.

The table gives the main figures of the run against R14's whole run.

==============================  ===============  ===============
Figure                          R14 (5bd3d06)    R16 (ee4b79c)
==============================  ===============  ===============
setup, worst mode and corner    +6.8 ps          +45.7 ps
setup, shift, SS                n/r              +280.7 ps
hold, worst                     +9.0 ps          +8.7 ps
cells by sign-off               180,189          180,189
cells placed and routed         216,369          216,765
wire length                     1.826 m          1.908 m
power at TT, workload           120.4 mW         120.6 mW
static IR drop, worst rail      0.85%            0.62%
clock skew, port skew           n/r              39.0 ps, 22.2 ps
DRC windows read                185 of 925       185 of 925
==============================  ===============  ===============

2 Faults and own checks
=======================

The configuration's six planted faults (``runs/ci_time.rst``) were run on
R16 after the merge that added them (7573825): ``signoff run --only
faults``, 6 of 6 caught in 216 s. The own checks ran on the same layout at
that commit (``make own-checks AS_BUILT=1``), since the whole run's make
stopped at the failed record before them: the four-state run, the clock
gate check, the scan shift of every chain, the clock report and the
final-layout check all passed. The clock report gives 349.9 ps mean
insertion and 39.9 ps skew at SS, and port registers within 21.2 ps of the
mean. The final-layout check gives 52.4% starting utilization, 11.3% SLVT
cells, 1.72% spares within 19.7 um of every core point, and no M1 wire.

3 Not run
=========

No whole run after the record was renewed. The bench, mutants and coverage
of the whole run are those of ee4b79c. The testbench commits merged later
(the clock gate check, the lane group runs and the chroma bound behind
every TB behind its plusarg) ran in their own branch's runs and in CI on a
clean clone of 675414c, where every step but the equivalence check passed
(section 3 of ``ci_time.rst``).
