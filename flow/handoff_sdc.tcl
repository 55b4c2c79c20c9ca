# ============================================================================
# handoff_sdc.tcl : constraints of one mode as read after the tree
# ============================================================================

# HANDOFF_MODE is func or shift. The corners are loaded as the layout flow
# loads them, so the port budgets' reference register is chosen over both.
set mode    $::env(HANDOFF_MODE)
set name    $::env(HANDOFF_NAME)
set out_dir $::env(HANDOFF_DIR)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_sdc $out_dir/${name}_$mode.sdc
