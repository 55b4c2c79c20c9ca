=====================================================
P1 prediction core with a job context per plane
=====================================================

P1 is the first attempt at the L2 bound with the prediction core busy. It
was built and checked on a side branch from eebf6e5, and it is not in this
line's RTL, because it leaves CCLM TBs outside the bound, fills the held
outline to 58% and places 53 ps short (below). The text describes the
attempt as it was built.

The prediction core used to predict one TB at a time in the merged stream
order, so a Cb TB whose references were ready waited out the whole Cr TB of
the same transform unit. The 14-cycle L2 bound then held only while the
core was free (67 cycles at the chroma port in workload seed 18), and the
testbench checked the 15-cycle port bound only where the other plane's
neighbouring TBs were 4x4.

Each plane had its own job context in the core, and the beat pipeline
takes one beat a cycle from either context (specification, Prediction
order). The change was checked with the testbench, coverage and mutants of
sign-off, synthesized at 3 threads and taken through the flow to placement
at 2 threads, as CI runs it. The bench, coverage and synthesis figures
before come from the same commands on eebf6e5, and the placed figures
before from R14.

==========================================  ===========  ===========
Figure                                      eebf6e5      P1
==========================================  ===========  ===========
``bench_ctu_cycles`` (workload run)         5,387        5,414
15-cycle port bound, latency run, worst     12 (336)     13 (336)
same, every dependent TB but CCLM           n/a          14 (410)
16-cycle residual bound, latency run        13 (66)      13 (66)
cells by synthesis                          180,860      212,522
registers                                   47,472       52,670
area with SRAMs (um2)                       41,291       45,262
clock gates in the netlist                  1,104        1,143
synthesis estimate of the core clock        -20 ps       -40 ps
mutants caught, whole draw                  26 of 30     25 of 30
mutants caught, control draw                18 of 20     18 of 20
==========================================  ===========  ===========

The bracketed figures count the TBs that the bound was checked on. The
mutant figures before are those of the R14 record with the sequencing case
file.

Cells by unit
=============

The prediction unit takes the whole growth, as the table shows.

==============  ===========  ===========
Unit            eebf6e5      P1
==============  ===========  ===========
``coef_rx``     11,574       11,624
``itx``         76,729       76,661
``pred``        91,186       122,846
``regs``        1,351        1,370
total           180,860      212,522
==============  ===========  ===========

Each context captures its own 2,580 reference bits and has its own decode,
extension and DC stages, which adds 5,198 registers and the selects between
the two contexts. The count stays within sign-off's bar of 1.5 times the
planned 180,000 cells. The held outline would be filled to about 58%
instead of 53% (an estimate from the synthesized area).

Timing
======

The synthesis estimate's latest path is still the AHB path from
``fabric_rst_n`` to ``hreadyout`` (-43.6 ps against -21.1 ps). The longest
path inside the core runs, as before, from a plane's ``order_head`` through
the job decode to the extension's side index, now in each context:

::

  Path from u_pred/g_plane[0].u_plane.order_head$_SDFFE_PP0P_/QN to
  u_pred/u_core.g_context[0].u_context.u_extend.side_index[22]$_SDFF_PP0_/D:
  starts at 137.771, arrives at 980.874, is needed at 968.103, slack -12.771

It was -5.4 ps on eebf6e5. The selects between the contexts lie after the
bank read registers, and no path through them appears among the estimate's
worst paths. Before buffering, the reconstruction path from a residual
entry into the edge corner registers reaches its widest net (129 pins) at
654 ps, against 597 ps and 64 pins on eebf6e5. Synthesis leaves that net's
buffers to the layout.

Placement
=========

The floorplan reports a starting utilization of 58.2% in the outline of the
RTL freeze, which gave 53%, and placement ends at 59.9% after its setup
repair. The floorplan and placement checks of CI pass, the placed netlist is
equivalent to the RTL, and ``signoff run --early`` on the placed DEF passes
its five checks (27 min). Setup with ideal clocks is worse than on R14, as
the table shows.

==========================================  ===========  ===========
Placed figure, functional mode, SS          R14          P1
==========================================  ===========  ===========
worst setup slack (ps)                      -21.2        -53.2
total negative slack (ns)                   -0.2         -1.05
failing endpoints                           29           62
==========================================  ===========  ===========

61 of the failing endpoints are in the prediction unit and one in the
transform (-16.0 ps). The worst path is the second stage of the DC sum in
the Cr context, a chain of full adders from ``top_eight`` to ``top_half``:

::

  Startpoint: u_pred/u_core.g_context[1].u_context.u_dc.top_eight[7][1]$_DFF_P_
  Endpoint: u_pred/u_core.g_context[1].u_context.u_dc.top_half[1][14]$_DFF_P_
                               967.4   data arrival time
                               914.1   data required time
                               -53.2   slack (VIOLATED)

The DC stages are those of the single core, twice over in a fuller
outline. The route was not attempted.

Mutants
=======

Two mutants of the new RTL survive every run:

* bit 0 of the Cr context's inverse angle stuck at 0. It changes the
  extension only for an odd inverse angle over a long side, first at entry
  34 for angle 29, so it needs a Cr TB of 64 samples in mode 33 or 35 with
  its side references available. No run has one.
* the lost reset of the Cb output register's spare entry. The head entry's
  reset clears the spare entry one cycle later, and the internal core reset
  lasts at least two cycles, so no output changes.

The scheduler's offer condition, a survivor of R14, is gone with the
per-plane offer. The whole draw therefore misses sign-off's bar by one
mutant.

Every dependent TB
==================

The testbench's check of the 15-cycle port bound behind every dependent TB
(``+l2_every_tb``, with a case file of 32x32 TBs followed by TBs that read
them) was then switched on in every run. Every TB that it checked met the
bound: 410 in the latency run (worst 14) and 108 in the cases run (worst
14). The latency run still fails, because no CCLM TB met the bench's
condition that its co-located luma has been fully answered before the TB
starts. The block takes a co-located block only while it predicts from it,
so that condition never holds for a CCLM TB. The CCLM TBs of the case file
started as follows after the last beat of the TB that they read, taken from
the run with its timing printed.

=====================================  =====  ======
CCLM TB                                Plane  Cycles
=====================================  =====  ======
(32,0) 16x16, single tree              Cb     13
(32,0) 16x16, single tree              Cr     99
(96,32) 16x16, luma and Cb coded       Cb     44
(96,32) 16x16, luma and Cb coded       Cr     59
(32,64) 16x16, dual tree               Cb     13
(32,64) 16x16, dual tree               Cr     13
(96,80) 16x16, dual tree               Cb     30
(96,80) 16x16, dual tree               Cr     27
(96,96) 8x8, Cb coded                  Cb     33
(96,96) 8x8                            Cr     13
(112,112) 16x16                        Cb     13
(112,112) 16x16                        Cr     26
=====================================  =====  ======

The Cr TB at (32,0) waits for the co-located luma of the Cb CCLM TB before
it, which the luma partition returns first and the core takes one beat a
cycle as it predicts that TB. A CCLM announcement also waits for the other
plane in the merged order, and the Cr plane stays about one such TB behind
the Cb plane once it has waited. The bound is therefore not met for CCLM
TBs, and the attempt's specification no longer claimed it at the port
for them.

Not checked here
================

The CCLM figures above are read from one run with its timing printed, not
judged by a check. Clock tree, routing and the whole sign-off were not run
on the new netlist.
