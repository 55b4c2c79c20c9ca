rtl/common/ilkley_pkg.sv
rtl/pred/pred_pkg.sv
rtl/pred/pred_core_pkg.sv
rtl/seq/seq_luma_pkg.sv
model/ilkley_model_pkg.sv
tb/unit/pred/pred_tb_pkg.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
rtl/wrap/clock_gate.sv
rtl/wrap/sram_256x128.sv
rtl/nbr_mem/nbr_mem_plane.sv
rtl/nbr_mem/nbr_mem.sv
rtl/recon/recon_out.sv
rtl/recon/recon.sv
rtl/pred/pred_core_beat.sv
rtl/pred/pred_core_cclm.sv
rtl/pred/pred_core_dc.sv
rtl/pred/pred_core_decode.sv
rtl/pred/pred_core_extend.sv
rtl/pred/pred_core_lane.sv
rtl/pred/pred_core_refs.sv
rtl/pred/pred_core.sv
rtl/seq/seq_luma_fifo.sv
rtl/seq/seq_luma_hold.sv
rtl/seq/seq_luma_request.sv
rtl/seq/seq_luma_route.sv
rtl/seq/seq_luma_gather.sv
rtl/seq/seq_luma_neighbours.sv
rtl/seq/seq_luma.sv
rtl/pred/pred_fifo.sv
rtl/pred/pred_avail.sv
rtl/pred/pred_refset.sv
rtl/pred/pred_edge.sv
rtl/pred/pred_lm.sv
rtl/pred/pred_plane.sv
rtl/pred/pred_sched.sv
rtl/pred/pred.sv
tb/unit/pred/pred_tb.sv
