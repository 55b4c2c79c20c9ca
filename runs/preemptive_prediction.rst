=====================================================
P3 prediction core with one context and preemption
=====================================================

P3 is the second structure studied for the L2 bound with the prediction core
busy. It keeps the single job context and the single set of captured
reference registers of the core. A TB of one plane whose references are
ready would preempt the other plane's TB at a beat boundary, and the core
would keep only the suspended TB's position and job fields, so that it
could resume that TB by capturing its references again from where they
still are. The study stopped before any RTL was written, because the
suspended TB's references are not kept anywhere once it has been handed to
the core. Keeping them takes a second reference store as large as the
core's own, which is what P1 already has in its second context, and a CCLM
TB would still wait for the luma of the other plane's CCLM TB as in P1
(section 3). This record gives the evidence and the cost of the smallest
store that would work.

Every figure below comes from the committed design of 11dcecf with the
testbench's check of the 15-cycle port bound behind every dependent TB
switched on (``+l2_every_tb`` in every run). Where a figure needed more than
the testbench prints, a monitor bound into each plane and into the output
ports, outside the repository, printed each reference set's assignment,
the end of its gathering, each hand-off, each TB's last reconstructed
sample and the first and last beat of each TB at the chroma ports.

1. Where the references are
===========================

The core captures a TB's 2W + 2H + 1 reference samples in one cycle, from
the head reference set of the TB's plane, when it takes the job. A plane
owns two such sets, one for TBs wider or taller than 8 samples (129 samples
a side) and one for the rest (17 a side), and keeps each coherent with the
line memory, the left column and the reconstruction from the moment a TB is
assigned to it. The table lists what holds each part of a TB's references
once the TB is in the core.

======================  ======================================  ===========================================
Part                    Held in                                 State while the TB is in the core
======================  ======================================  ===========================================
captured copy           core banks                              rewritten by the next job's capture, and
                                                                the main bank by the extension of a
                                                                negative angle
plane reference set     large or small set of the plane         released at the hand-off and assigned to
                                                                the plane's next TB of that size class
left column             latest sample of each row (128 rows)    the TB's own reconstruction writes its
                                                                right column over each row it finishes
corner                  latest sample of each diagonal          the TB's own beat at (x, y + 3) writes its
                                                                own corner entry, in its fourth row
above row               line memory                             intact until the TB's bottom row is
                                                                written back, during its last row
======================  ======================================  ===========================================

A suspended TB can therefore be captured again only from its plane's
reference set, and only if that set is not released at the hand-off. The
left column and corner registers lose the rows that the TB has already
reconstructed, and gathering into the core banks again would need a second
write path to each of their 2,570 bits.

2. Keeping the plane's set
==========================

A set that is kept until the TB's last sample is not free for the plane's
next TB of the same size class, which normally gathers its references while
the TB before it is predicted. In the latency run 102 of the 122 large TBs
handed to the core had their plane's next TB assigned to the same set before
they ended (cases run 128 of 168, workload 38 of 42). That next TB then
gathers only after the earlier TB's last sample, and the gather alone takes
the times below, measured from assignment to the last line memory return
in the same three runs.

=================  ================  ==================
TB size            Gather (cycles)   TBs measured
=================  ================  ==================
4x4                1 to 5            1,616
16x16              1 to 7            182
32x32              1 to 11           52
64 wide            up to 19          26
=================  ================  ==================

With the references gathered in time, a dependent TB's first beat leaves 12
cycles after the last beat of the TB before it (every such pair in the
regs run and 384 pairs in the latency run), which leaves three cycles of the
15-cycle port bound. To measure the cost directly, the plane was changed in
a scratch copy to release a set at the TB's last reconstructed sample
instead of at the hand-off, with no preemption added. The change is five
lines of ``pred_plane``: the hand-off records the set in flight, and the
end of the TB clears its ownership. The bench runs then gave the figures
below.

===========================================  ===========  ==================
Figure                                       11dcecf      set kept to the
                                                          TB's end
===========================================  ===========  ==================
regs run, 15-cycle bound, worst (checked)    12 (112)     17 (112)
regs run, pairs over 15 cycles               0            100
latency run, chain pairs at 12 cycles        384          0
latency run, chain pairs at 14 to 17 cycles  0            380
latency run, CCLM TBs checked                2            0
cases run, errors                            66           103
``bench_ctu_cycles`` (workload run)          5,387        6,120
===========================================  ===========  ==================

Keeping the set therefore breaks the bound on the plane's own chain of TBs,
even of 4x4 TBs, before any preemption is added. Keeping it only until the
plane's next TB asks for it does not help either. In the latency run's
first unit of 32x32 TBs, the Cr TB at (0,0) is handed to the core at cycle
7550, and the Cr TB at (32,0) takes the large Cr set at 7551. The Cb TB at
(32,0), which would preempt it, is ready only at 7558, when the Cr TB's set
is already gone.

3. What preemption would hold
=============================

At cycle 7558 of the same run, the following references are live if the
Cb TB at (32,0) preempts the Cr TB at (0,0):

* the Cr TB at (0,0), 32x32, suspended with about 250 beats to go and resumed
  only between the Cb TBs that follow, since each of them reads the one
  before it and preempts again,
* the Cr TB at (32,0), 16x16, which must be gathered before the Cr TB at
  (0,0) ends to meet its own bound,
* the Cb TB at (48,0), 16x16, which must gather while the Cb TB at (32,0) is
  predicted, and
* the Cb TB at (32,0) itself, in the core banks.

The first three need a large set each, and the block has one per plane.
One more store of a TB's references is therefore needed, either a third
large set or a copy of the core banks taken at the suspension and loaded
back at the resumption. The copy is the smaller, since it needs neither the
coherence inputs of a set nor its own extension of a negative angle.

Preemption does not help CCLM TBs either. The luma partition answers the
co-located requests in order, and a CCLM TB takes its luma one beat a cycle
as it is predicted. A Cr CCLM TB behind a Cb CCLM TB of the same unit
therefore cannot preempt it, since its own luma comes only after the Cb
TB's stream, and it waits out the Cb TB as it did in P1. This follows from
the request order and was not simulated.

4. Cost of the smallest store
=============================

The copy was written into a scratch version of ``pred_core_refs`` (a clock
gate, 2,570 registers loaded from the banks, and a third input on every
bank entry) and synthesized alone at the slow corner with the project's
cell list and register policy. The table compares it with the unit as it
stands.

==============  ====================  ===============
Figure          ``pred_core_refs``    with the copy
==============  ====================  ===============
cells           15,095                21,676
registers       2,570                 5,140
area (um2)      2,124                 3,158
==============  ====================  ===============

After the scan swap each new register grows from 0.2916 to 0.3645 um2, so
the copy adds about 1,220 um2 at the floorplan. R16 starts at 52.4% of the
86,480 um2 core, so the copy alone would take the held outline to about
53.8%. The suspended TB's beat counters, angle and projection accumulators,
job constants, DC value and CCLM model (about 400 more bits), and the
preemption control in the scheduler and reconstruction, would come on top,
so an estimate of 54% is closer. The held outline may take that, since a
later netlist's starting utilization is reported and not judged. The growth
is about a quarter of P1's (3,971 um2 of synthesized area), but it is again
a full second set of the 2,570 captured reference bits, which the structure
was chosen to avoid, and it leaves the CCLM wait of section 3 in place.

5. Bench figures on the design as it stands
===========================================

The bench was run by sign-off (``signoff run signoff/ilkley_cip.toml -j 4
--only lock,design,bench``) with ``+l2_every_tb`` in every run. Nine runs
pass and three fail on the bound, as the table gives.

===============  ===========  ==========  ===========================================
Run              Checked      Worst       Kinds checked
===============  ===========  ==========  ===========================================
workload         3            95          3 without residual
cases            112          1,027       112 without residual
latency          409          259         399 without residual, 5 coded, 2 CCLM,
                                          2 joint Cb-Cr, 1 ACT
regs             112          12          112 without residual
act              1            12          1 ACT
===============  ===========  ==========  ===========================================

The workload run gives ``bench_ctu_cycles`` 5,387. The 16-cycle residual
bound (L3) held in every check (latency run 66 checks, worst 13), and the
one-cycle write into the reference registers (L1), which ``recon`` asserts,
never failed.

6. Not done
===========

No RTL of P3 was written, so nothing of it was simulated, synthesized,
placed or put to mutants and coverage. The full design was not synthesized
again. The area of the copy comes from a synthesis of the one unit, and the
utilization from arithmetic on R16's figures, so both are estimates.
