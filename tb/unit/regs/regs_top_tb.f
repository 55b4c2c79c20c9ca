rtl/common/ilkley_pkg.sv
rtl/itx/itx_pkg.sv
rtl/pred/pred_core_pkg.sv
rtl/pred/pred_pkg.sv
rtl/seq/seq_luma_pkg.sv
rtl/act_inv/act_inv.sv
rtl/coef_rx/coef_rx.sv
rtl/coef_rx/coef_rx_decode.sv
rtl/coef_rx/coef_rx_fifo.sv
rtl/coef_rx/coef_rx_fifo_row.sv
rtl/coef_rx/coef_rx_job_fifo.sv
rtl/coef_rx/coef_rx_link.sv
rtl/coef_rx/coef_rx_stream.sv
rtl/ilkley_cip.sv
rtl/itx/itx.sv
rtl/itx/itx_coef.sv
rtl/itx/itx_col.sv
rtl/itx/itx_colwr.sv
rtl/itx/itx_compress.sv
rtl/itx/itx_descq.sv
rtl/itx/itx_dot_product.sv
rtl/itx/itx_fifo.sv
rtl/itx/itx_load.sv
rtl/itx/itx_out.sv
rtl/itx/itx_outq.sv
rtl/itx/itx_pass.sv
rtl/itx/itx_reorder.sv
rtl/itx/itx_row.sv
rtl/itx/itx_slots.sv
rtl/itx/itx_stage.sv
rtl/itx/itx_tpose.sv
rtl/itx_arb/itx_arb.sv
rtl/nbr_mem/nbr_mem.sv
rtl/nbr_mem/nbr_mem_plane.sv
rtl/pred/pred.sv
rtl/pred/pred_avail.sv
rtl/pred/pred_core.sv
rtl/pred/pred_core_beat.sv
rtl/pred/pred_core_cclm.sv
rtl/pred/pred_core_dc.sv
rtl/pred/pred_core_decode.sv
rtl/pred/pred_core_extend.sv
rtl/pred/pred_core_lane.sv
rtl/pred/pred_core_refs.sv
rtl/pred/pred_edge.sv
rtl/pred/pred_fifo.sv
rtl/pred/pred_lm.sv
rtl/pred/pred_plane.sv
rtl/pred/pred_refset.sv
rtl/pred/pred_sched.sv
rtl/recon/recon.sv
rtl/recon/recon_out.sv
rtl/regs/regs.sv
rtl/regs/regs_core.sv
rtl/regs/regs_fabric.sv
rtl/regs/regs_file.sv
rtl/regs/regs_stall_counter.sv
rtl/seq/seq_dep.sv
rtl/seq/seq_dep_queue.sv
rtl/seq/seq_luma.sv
rtl/seq/seq_luma_fifo.sv
rtl/seq/seq_luma_gather.sv
rtl/seq/seq_luma_hold.sv
rtl/seq/seq_luma_neighbours.sv
rtl/seq/seq_luma_request.sv
rtl/seq/seq_luma_route.sv
rtl/wrap/clock_gate.sv
rtl/wrap/reset_sync.sv
rtl/wrap/sram_256x128.sv
rtl/wrap/sram_256x64.sv
rtl/wrap/sync_2ff.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/unit/regs/regs_top_tb.sv
