../../../rtl/common/ilkley_pkg.sv
../../../rtl/seq/seq_luma_pkg.sv
../../../rtl/wrap/clock_gate.sv
../../models/ICGx1_ASAP7_75t_R.sv
../../../rtl/seq/seq_luma_fifo.sv
../../../rtl/seq/seq_luma_hold.sv
../../../rtl/seq/seq_luma_request.sv
../../../rtl/seq/seq_luma_route.sv
../../../rtl/seq/seq_luma_gather.sv
../../../rtl/seq/seq_luma_neighbours.sv
../../../rtl/seq/seq_luma.sv
seq_luma_tb.sv
