rtl/common/ilkley_pkg.sv
rtl/wrap/sync_2ff.sv
rtl/wrap/reset_sync.sv
rtl/wrap/clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/regs/regs_stall_counter.sv
rtl/regs/regs_file.sv
rtl/regs/regs_core.sv
rtl/regs/regs_fabric.sv
rtl/regs/regs.sv
tb/unit/regs/regs_tb.sv
