rtl/common/ilkley_pkg.sv
rtl/itx/itx_pkg.sv
rtl/wrap/clock_gate.sv
rtl/wrap/sram_256x64.sv
rtl/itx/itx_coef.sv
rtl/itx/itx_compress.sv
rtl/itx/itx_dot_product.sv
rtl/itx/itx_pass.sv
rtl/itx/itx_col.sv
rtl/itx/itx_colwr.sv
rtl/itx/itx_slots.sv
rtl/itx/itx_tpose.sv
rtl/itx/itx_descq.sv
rtl/itx/itx_fifo.sv
rtl/itx/itx_load.sv
rtl/itx/itx_stage.sv
rtl/itx/itx_row.sv
rtl/itx/itx_reorder.sv
rtl/itx/itx_outq.sv
rtl/itx/itx_out.sv
rtl/act_inv/act_inv.sv
rtl/itx/itx.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
tb/unit/itx/itx_tb.sv
