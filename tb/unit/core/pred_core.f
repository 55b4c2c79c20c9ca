../../../rtl/common/ilkley_pkg.sv
../../../rtl/pred/pred_core_pkg.sv
../../../rtl/wrap/clock_gate.sv
../../models/ICGx1_ASAP7_75t_R.sv
../../../rtl/pred/pred_core_decode.sv
../../../rtl/pred/pred_core_refs.sv
../../../rtl/pred/pred_core_extend.sv
../../../rtl/pred/pred_core_dc.sv
../../../rtl/pred/pred_core_cclm.sv
../../../rtl/pred/pred_core_beat.sv
../../../rtl/pred/pred_core_lane.sv
../../../rtl/pred/pred_core.sv
pred_core_model_pkg.sv
pred_core_tb.sv
