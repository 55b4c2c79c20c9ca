{
  "top": "ilkley_cip",
  "files": [
    "rtl/common/ilkley_pkg.sv",
    "rtl/itx/itx_pkg.sv",
    "rtl/pred/pred_pkg.sv",
    "rtl/pred/pred_core_pkg.sv",
    "rtl/seq/seq_luma_pkg.sv",
    "rtl/act_inv/act_inv.sv",
    "rtl/coef_rx/coef_rx.sv",
    "rtl/coef_rx/coef_rx_decode.sv",
    "rtl/coef_rx/coef_rx_fifo.sv",
    "rtl/coef_rx/coef_rx_fifo_row.sv",
    "rtl/coef_rx/coef_rx_job_fifo.sv",
    "rtl/coef_rx/coef_rx_link.sv",
    "rtl/coef_rx/coef_rx_stream.sv",
    "rtl/ilkley_cip.sv",
    "rtl/itx/itx.sv",
    "rtl/itx/itx_coef.sv",
    "rtl/itx/itx_col.sv",
    "rtl/itx/itx_colwr.sv",
    "rtl/itx/itx_compress.sv",
    "rtl/itx/itx_descq.sv",
    "rtl/itx/itx_dot_product.sv",
    "rtl/itx/itx_fifo.sv",
    "rtl/itx/itx_load.sv",
    "rtl/itx/itx_out.sv",
    "rtl/itx/itx_outq.sv",
    "rtl/itx/itx_pass.sv",
    "rtl/itx/itx_reorder.sv",
    "rtl/itx/itx_row.sv",
    "rtl/itx/itx_slots.sv",
    "rtl/itx/itx_stage.sv",
    "rtl/itx/itx_tpose.sv",
    "rtl/itx_arb/itx_arb.sv",
    "rtl/nbr_mem/nbr_mem.sv",
    "rtl/nbr_mem/nbr_mem_plane.sv",
    "rtl/pred/pred.sv",
    "rtl/pred/pred_avail.sv",
    "rtl/pred/pred_core.sv",
    "rtl/pred/pred_core_beat.sv",
    "rtl/pred/pred_core_cclm.sv",
    "rtl/pred/pred_core_dc.sv",
    "rtl/pred/pred_core_decode.sv",
    "rtl/pred/pred_core_extend.sv",
    "rtl/pred/pred_core_lane.sv",
    "rtl/pred/pred_core_refs.sv",
    "rtl/pred/pred_edge.sv",
    "rtl/pred/pred_fifo.sv",
    "rtl/pred/pred_lm.sv",
    "rtl/pred/pred_plane.sv",
    "rtl/pred/pred_refset.sv",
    "rtl/pred/pred_sched.sv",
    "rtl/recon/recon.sv",
    "rtl/recon/recon_out.sv",
    "rtl/regs/regs.sv",
    "rtl/regs/regs_core.sv",
    "rtl/regs/regs_fabric.sv",
    "rtl/regs/regs_file.sv",
    "rtl/regs/regs_stall_counter.sv",
    "rtl/seq/seq_dep.sv",
    "rtl/seq/seq_dep_queue.sv",
    "rtl/seq/seq_luma.sv",
    "rtl/seq/seq_luma_fifo.sv",
    "rtl/seq/seq_luma_gather.sv",
    "rtl/seq/seq_luma_hold.sv",
    "rtl/seq/seq_luma_neighbours.sv",
    "rtl/seq/seq_luma_request.sv",
    "rtl/seq/seq_luma_route.sv",
    "rtl/wrap/clock_gate.sv",
    "rtl/wrap/reset_sync.sv",
    "rtl/wrap/sram_256x128.sv",
    "rtl/wrap/sram_256x64.sv",
    "rtl/wrap/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ilkley_cip_tb",
    "files": [
      "model/ilkley_model_pkg.sv",
      "tb/ilkley_tb_pkg.sv",
      "tb/tb_ahb_master.sv",
      "tb/tb_chroma_sink.sv",
      "tb/tb_coef_driver.sv",
      "tb/tb_luma_partition.sv",
      "tb/tb_port_checks.sv",
      "tb/ilkley_cip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=cases +seed=4",
      "+test=act +seed=5",
      "+test=cclm +seed=6",
      "+test=latency +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_fabric +seed=9",
      "+test=reset_sweep +seed=10 +verilator+rand+reset+2",
      "+test=regs +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ilkley_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/ilkley_cip.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Versatile Video Coding standard (ITU-T and ISO/IEC)"
    ]
  }
}
