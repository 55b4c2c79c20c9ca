=====================================================
R04 placement after the pipeline and ordering changes
=====================================================

Between R03 and R04 the chroma ordering fixes landed (the testbench's twelve
runs now pass), the transform's adder trees and ACT adders were reshaped, the
prediction core took an eighth cycle and a third arithmetic stage, and the
stall counters register their flags. The same flow then gave the figures
below, setup at the slow corner in the functional mode with ideal clocks.

==============  ==========  ==========  ==========  ==========
Unit            R03 WNS     R03 TNS     R04 WNS     R04 TNS
==============  ==========  ==========  ==========  ==========
ports           -42.8       -0.06       8.0         0
``u_coef_rx``   28.1        0           75.3        0
``u_itx``       -90.9       -25.2       -72.8       -9.2
``u_pred``      -149.7      -39.7       -146.6      -7.1
``u_regs``      -70.6       -0.12       44.8        0
all             -149.7      -65.1       -146.6      -16.3
==============  ==========  ==========  ==========  ==========

Slacks are in ps and TNS in ns. Failing endpoints fell from 2,410 to 926.

Diagnosis
=========

The remaining worst paths are the prediction core's DC left-column sum (five
endpoints at -147 ps), its CCLM maximum (-91 ps), and stage 1 of the
transform's column pass, where the data register fans out 32 ways before
six full-adder levels. Synthesis sizes each path to its own layout estimate,
which read every variant as met, while placement adds 100 to 150 ps of wire.
A first placement of the prediction core with seven cycles of latency was
worse (-204.5 ps), and its eight-cycle form was taken.

Open
====

Stage 1 of the transform's column pass needs one more register, which costs
the 4x4 ACT residual a cycle that the L3 bound has only at the block level
(worst 15 of 16 today). The DC sum and the CCLM maximum need another stage,
and synthesis needs a tighter aim for the prediction region. Cells grew to
181,543.
