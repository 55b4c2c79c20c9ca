../../models/ICGx1_ASAP7_75t_R.sv
../../../rtl/common/ilkley_pkg.sv
../../../rtl/wrap/clock_gate.sv
../../../rtl/coef_rx/coef_rx_fifo_row.sv
../../../rtl/coef_rx/coef_rx_fifo.sv
../../../rtl/coef_rx/coef_rx_job_fifo.sv
../../../rtl/coef_rx/coef_rx_link.sv
../../../rtl/coef_rx/coef_rx_decode.sv
../../../rtl/coef_rx/coef_rx_stream.sv
../../../rtl/seq/seq_dep_queue.sv
../../../rtl/seq/seq_dep.sv
../../../rtl/itx_arb/itx_arb.sv
../../../rtl/coef_rx/coef_rx.sv
coef_rx_tb.sv
