==========================================================
P2 prediction core with shared CCLM luma and shared stages
==========================================================

P2 is the second attempt at the L2 bound with the prediction core busy. It
keeps P1's job context per plane (the record of P1) and goes after P1's three
misses at their cause: the Cr CCLM TB that waited for the Cb CCLM TB's whole
co-located stream, the growth of the prediction unit, and the DC sum adder
chain that set placed setup.

The changes are these (specification, Prediction order).

* A Cr CCLM TB that repeats the Cb TB announced just before it is a shared
  TB. It requests only its co-located block, the CCLM unit takes the Cb TB's
  luma neighbours, and its context takes the Cb TB's co-located beats as the
  Cb context takes them, at the head of the stream or from a window of the
  last eight. A shared TB that falls further behind takes its own block and
  drops what it has used. It never holds a beat.
* The CCLM unit carries each job's tag and operands through its stages, so
  it takes a job every second cycle instead of every sixth.
* One DC unit serves both contexts. Each plane's references are summed in
  fours as the job is taken, and the unit adds the starting plane's sums in
  five stages of two-input adds. It takes a job a cycle and writes the DC
  value in the same cycle as before. Two DC starts in one cycle are
  arbitrated, and the later plane waits one cycle.
* The beat's plane selects a main bank ahead of one set of lane main reads.
  Side reads stay per context, because the extension uses them.
* Each context picks the samples one past each side from their five possible
  entries.
* A coded CCLM TB is announced, and its luma requested, once its own first
  residual beat waits, while the TB before it in its plane may still be
  predicted (55b3987). Before, it waited until that TB had finished.
* Once both jobs in the core have issued their first beat, the job that
  holds the co-located luma stream goes first in the beat pipeline, so that
  the stream drains at one beat per cycle (114f5e4).
* The availability stage clears its staircase as the first TB of a CTU
  enters and compares the bands below a TB with the staircase one cycle
  earlier, which takes both off the path into the descriptor (2a681c8,
  52513ea).

The commits named in this record are steps of the attempt on a side
branch, which is not part of the main line; the patch at the end holds the
attempt's last state. The figures of the last column were made on the RTL
of 52513ea with the following commands, every bench run with ``+l2_every_tb``:

* ``signoff run signoff/ilkley_cip.toml -j 4 --only lock,design,bench`` on
  7aae385, which merges the testbench of 1aa2444 (the every-TB check of
  cfa2166 and a case file of 64x64 TBs in modes 33 and 35),
* ``make synth placed place-checks place-timing THREADS=4 PLACED_STAGE=3_place``
  on 52513ea,
* ``signoff run signoff/ilkley_cip.toml -j 4 --only mutants,coverage`` on an
  export of 7aae385 (``git archive``) whose cases run had ``+l2_every_tb``
  removed, because that run fails on the design itself and the mutant check
  needs every run to pass without a mutant.

The reference model is unchanged. It keeps a queue per lane group and
defines no order between them, and neither the announcement nor the beat
priority changes the order or the values within a group.

The P1 figures come from the same commands on the merge of P1 with the
testbench of the main line (115d082), except the mutants, which are those of
the P1 record. The figures of the design before P1 are those of the P1
record (eebf6e5) and, for placement, of R16. The column of 10754ad was made
with the testbench before cfa2166.

The following table compares the attempts.

==========================================  ===========  ===========  ============  ============
Figure                                      before P1    P1           P2 (10754ad)  P2 (52513ea)
==========================================  ===========  ===========  ============  ============
``bench_ctu_cycles`` (workload run)         5,387        5,414        5,414         5,414
15-cycle port bound, latency run, worst     12 (336)     14 (414)     14 (413)      14 (421)
CCLM TBs checked, latency run               n/a          4            4             12
runs failing the every-TB check             n/r          0            0 (2)         1 (cases)
16-cycle residual bound, latency run        13 (66)      13 (66)      13 (66)       13 (66)
worst CCLM TB, large TB cases               n/r          99           44            14
cells by synthesis                          180,860      212,522      211,315       210,386
``pred`` cells                              91,186       122,846      121,390       120,766
area with SRAMs (um2)                       41,291       45,262       44,857        44,750
registers                                   47,472       52,670       51,751        51,769
starting utilization in the held outline    52.4% (R16)  58.2%        57.6%         57.5%
placed setup, worst (ps)                    -51.8 (R16)  -53.2        -2.1          -75.6
placed setup, total negative (ns)           -0.9 (R16)   -1.05        -0.002        -1.58
mutants caught, whole draw                  26 of 30     25 of 30     25 of 30      26 of 30
mutants caught, control draw                18 of 20     18 of 20     17 of 20      17 of 20
coverage                                    n/r          n/r          passed        passed
==========================================  ===========  ===========  ============  ============

The bracketed figures count the TBs that the bound was checked on, before P1
only where the other plane's TBs were 4x4 and with ``+l2_every_tb`` for P1
and P2. The testbench of cfa2166 counts a CCLM TB's luma from the earlier of
the luma partition's offer and the time at which it could have sent the
block had the request gone out once the header was taken, so a late request
counts against the block. It checks 12 CCLM TBs of the latency run where the
earlier testbench checked 4, and its commit reports that it fails the
latency and cases runs on 10754ad (the bracketed 2). The starting
utilization is reported, not judged. The outline is held from the RTL
freeze, and a later netlist fills it to whatever the floorplan step reports.
P1 was placed at 2 threads with the placement settings of its time, and R16
and P2 with the present ones. L1 is an assertion inside ``recon`` and held
in every run.

CCLM TBs
========

The CCLM TBs of the large TB case file started as follows after the last
beat of the TB before them in their plane. The figures were taken with a
monitor on the chroma ports of the latency run, outside the repository, and
are not judged by a check.

=========================================  ===========  ===========  ===========
CCLM TB                                    P1 Cb / Cr   10754ad      52513ea
=========================================  ===========  ===========  ===========
(32,0) 16x16, single tree                  13 / 99      13 / 14      13 / 14
(96,32) 16x16, luma and Cb coded           44 / 59      44 / 37      13 / 13
(32,64) 16x16, dual tree                   13 / 13      13 / 14      13 / 13
(96,80) 16x16, dual tree                   30 / 27      13 / 13      14 / 13
(96,96) 8x8, Cb coded                      33 / 13      33 / 13      13 / 13
(112,112) 16x16, dual tree                 13 / 26      13 / 29      13 / 13
=========================================  ===========  ===========  ===========

The four late TBs of 10754ad had one cause. A coded CCLM TB was announced
only once its residual waited and the TB before it in its plane had
finished, because the residual FIFO could not tell the TB in flight's
residual from its own. The Cb TB at (96,32) waited for the 32x32 Cb TB
before it to finish, and its luma was requested only then:

::

  11786  last beat of Cb (64,32), Cb (96,32) announced
  11789  luma requests 16x1, 1x16, 16x16 and 16x16
  11830  first beat of Cb (96,32)

On 52513ea the same TB is announced at cycle 11261, 525 cycles earlier,
while the TB before it is still predicted. The scheduler keeps a flag per
plane that is set when a TB with a residual is handed to the core and
cleared when its last residual beat is taken, and a waiting beat belongs to
the head TB while the flag is clear. The announcement still follows the
merged order and a waiting residual, so the argument against deadlock is
that of the specification (Neighbour storage), which now says why the
co-located stream that waits at the head of the luma return for the TB in
flight to finish needs no later TB. The Cb TB at (96,96) had the same cause.
The shared Cr TB at (112,112) started after its Cb TB had drained the stream
only because its Cb TB had started late, and it now takes the Cb TB's beats
from the window.

The priority of the job that holds the co-located stream changes none of
these, which the announcement alone brought to 13 or 14 cycles. With it
the latency run finds 10 CCLM TBs whose luma was offered in time instead of
6 under the testbench before cfa2166, because a stream that drains at one
beat per cycle lets the luma behind it arrive earlier. A first beat is
never held back by it.

In the twelve runs of the testbench a shared Cr TB started 105 times. It
took its own block in 60 of them, where it started more than eight beats
behind or fell out of the window, and every beat from its Cb TB's stream in
the other 45. These counts come from the same monitor.

Miss in the design review cases
===============================

With the testbench of cfa2166 the cases run fails on four CCLM TBs of a dual
tree unit of 32x32 CCLM TBs in the design review case file:

::

  TB 9 comp 2 at (96,0) 32x32 tree 2 mode 82: first beat 21 cycles after the
    last beat of TB 7 comp 2 at (64,0), bound 15 (luma counted from cycle 5197)
  TB 8 comp 1 at (96,0) 32x32 tree 2 mode 82: first beat 325 cycles after the
    last beat of TB 6 comp 1 at (64,0), bound 15 (luma counted from cycle 4933)
  TB 13 comp 2 at (96,32) 32x32 tree 2 mode 81: first beat 36 cycles ...
  TB 12 comp 1 at (96,32) 32x32 tree 2 mode 81: first beat 343 cycles ...

The testbench's commit reports the same four on 10754ad, so they are not
caused by this change. The Cr TB at (64,0) is coded and shares its Cb TB's
luma, but its residual leaves the transform after the Cb TB's 256 residual
beats, so it starts after the Cb TB's stream has drained and takes its own
block. That block then holds the luma return for the whole Cr TB (256
beats), and the neighbours and co-located block of the Cb TB at (96,0),
requested behind it in the merged order, arrive only after it:

::

  5188  Cr (64,0) handed to the core, its own block requested
  5191  Cb (96,0) luma requested, 5194 handed to the core
  5208  first beat of Cr (64,0)
  5493  last beat of Cr (64,0)
  5516  first beat of Cb (96,0)

The Cr TB at (96,0) shares the Cb TB's luma and so waits as long. The unit
at (64,32) repeats the pattern. No order of the requests avoids a wait here:
the luma partition answers in request order and the core keeps a window of
eight co-located beats, so the two planes cannot predict CCLM TBs on two
different blocks at once. Holding the Cb TB back until its Cr TB catches up
would deadlock, since the Cr TB's residual follows the Cb TB's in the
transform. Meeting the bound here needs a store for a whole co-located
block (256 beats of 40 bits for a 32x32 TB, 1,024 for 64x64) or a luma link
that answers two requests at once. Neither was built. The run stays in the
testbench as a listed miss.

Area
====

Synthesis of the intermediate commits shows where the area went.

==========================================  ===========  ===========
Netlist                                     ``pred``     all (um2)
==========================================  ===========  ===========
P1                                          122,846      45,262
one decode and DC unit, one job a cycle     116,290      44,476
and shared lane main reads                  117,246      44,451
decode per context again, DC sums of four   121,390      44,857
announcement and stream priority (114f5e4)  121,478      44,881
staircase cleared on entry (2a681c8)        120,196      44,752
bands compared on entry (52513ea)           120,766      44,750
==========================================  ===========  ===========

The shared decode saved 190 um2, but the plane pick in front of it added
about 130 ps to the decode-to-extension path by the synthesis estimate and
put the plane select and a ripple adder on the DC intake (placed -68.9 ps at
``u_dc.left_pair``), so each context decodes its own job again. The shared
lane main reads saved almost nothing, since the plane select in front of
them costs about as much as the second set of selects. A hierarchical
synthesis of the prediction unit between 3bacb6c and c8603ae gives what each
context still holds: the captured references with their side reads (7,670
cells, 1,235 um2), the beat state (2,749 cells, 388 um2), the decode (1,928
cells, 191 um2) and the extension (993 cells, 127 um2). The captured
references are what a suspended TB needs. The announcement and the stream
priority cost 88 cells.

Timing
======

The placed worst path of P1, the DC sum chain in a context, is gone: the DC
unit adds two values per stage. The placement of 114f5e4 failed at -82.5 ps
in the availability stage of the Cr intake, from the first-in-CTU flag
through the 32-band compare and count into the descriptor FIFO, as the
placement of 9a2d91a had at -102.4 ps. That logic is older than P1. Clearing
the staircase as the first TB of a CTU enters took the flag off the path
(2a681c8, -78.9 ps, now from ``stage_x_in_ctu``), and comparing the bands as
the TB enters left only the count (52513ea). The worst failing endpoint of
the intake is then at -35.5 ps. The placement of 52513ea fails 78
endpoints, all in the prediction unit:

::

  Endpoint: u_pred/u_core.g_lane[2].u_lane.horizontal_two[17]$_DFF_P_/D
  u_pred          75175       78      -75.6      -1576.9

=====================================  =========  ============
Endpoints (52513ea)                    failing    worst (ps)
=====================================  =========  ============
lane planar products (7 x 11 bits)     17         -75.6
lane output samples                    24         -28.6
intake descriptor FIFO                 14         -35.5
unit counters of the scheduler         3          -61.7
CCLM model product, DC unit and other  20         -41.5
=====================================  =========  ============

The lane planar products and output samples were in the prediction core
before P1 and placed at -2.1 ps with the netlist of 10754ad. The placed
figure therefore moves by tens of picoseconds with the netlist that
synthesis happens to build, and each of these figures is one sample.

Mutants and coverage
====================

Coverage passes. The whole draw catches 26 of 30 mutants, which meets
sign-off's 26, and the control draw 17 of 20 against 14. The bit 0 of the Cr
context's inverse angle, which survived on 10754ad, is caught by the case
file of 64x64 TBs in modes 33 and 35 that the testbench of 2ec11de added.
The four survivors of the whole draw are the lost reset of the Cb output's
spare entry, which changes no output, and three drawn before P1 (a transform
coefficient constant bit, a receiver FIFO row's gate reset term and the luma
sequencer's gate reset term). The three control survivors lie in the luma
neighbour registers (``seq_luma_neighbours``): the group select of a top
beat and the loads of two groups' top entries from the line memory. The run
on the testbench of cfa2166, before that case file, gave 25 of 30 and 17 of
20 with the same survivors and the Cr inverse angle bit. The pending row of
the whole draw is removed.

Outcome
=======

P2 is not taken. It meets these conditions: ``bench_ctu_cycles`` stays at
5,414, L1, L3 and every design review case but the L2 items below pass, all
twelve CCLM TBs of the large TB cases start within 14 cycles of the TB that
they read, the latency run passes the every-TB check of cfa2166 with 12 CCLM
TBs checked, and the mutants and coverage pass sign-off's bars. The held
outline starts at 57.5%, which is reported and not judged, and the design
places.

It misses two. The cases run fails the every-TB check on four CCLM TBs of
the design review cases (up to 343 cycles), because a shared Cr TB that
falls behind holds the luma return for its own block, and no fix short of a
store for a whole co-located block was found. Placed setup is -75.6 ps
against R16's -51.8 ps, in lane products that are older than P1 and placed
at -2.1 ps with an earlier netlist of this attempt.

Not checked here
================

The CCLM start figures and the shared TB counts come from a monitor outside
the testbench and are not judged by a check. The mutants were run on an
export of 7aae385 with the cases run's every-TB check off. The placed
netlist of 52513ea is equivalent to its RTL (``make equivalence``), and
``signoff run --early`` on its placed DEF passes its five checks (``make
early``, 11 minutes). The clock tree, routing and the whole sign-off were
not run on 52513ea. The placed figures rest on
one synthesis and one placement each. The bench figures hold on 546cb35 as
well, whose testbench change is a case file heading.

Patch
=====

``interleaved_prediction_p2.patch`` holds the whole change of P1 and P2
against the main line's RTL, model and documents, with the design
description (the new files, and ``+l2_every_tb`` in every run) and the
sign-off configuration (a coverage exclusion that the job contexts made
void), so that the figures above can be rebuilt from committed files. It was
made with ``git diff d5121d4 2fe2a8c -- rtl model doc design.json
signoff/ilkley_cip.toml``, where d5121d4 is the merge base with the main
line, and applies there with ``git apply``. The testbench changes from
cfa2166 to 1aa2444 are not in it.
