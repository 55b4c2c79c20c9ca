# ============================================================================
# eco_routed.tcl : laypnr timing ECO on the routed design, then fillers
# ============================================================================
#
# A stage of its own between detailed routing and the final report, run by
# tools.mk. Reads ECO_DB and writes ECO_RESULT. Detailed routing moves slack
# by a few picoseconds from the global routes that the last repair used, and
# can leave a hold miss at FF. The functional constraints are read alone,
# since the layout constraints hold test_mode and keep other exceptions.
# repair_routed_timing repairs on extracted wires, routes the changed nets
# again and keeps a round only where it gains.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set rules $::env(RCX_RULES)
extract_parasitics -for_timing -ext_model_file $rules

set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(CONSTRAINTS_SDC)
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min

repair_routed_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules]

extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min

filler_placement $::env(FILL_CELLS)
check_placement

write_db $::env(ECO_RESULT)
