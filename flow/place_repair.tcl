# ============================================================================
# place_repair.tcl : setup repair of the placed design before the tree
# ============================================================================

# Reads PLACE_REPAIR_DB and writes PLACE_REPAIR_RESULT. Clocks are ideal, so
# hold is left to the repair after the tree.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACE_REPAIR_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

read_sdc $::env(CONSTRAINTS_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# The repair took the port buffers of luma_rec_valid and luma_req_ready out
# or merged them into logic, and sign-off wants a buffer on every port. The
# cells on port nets, port buffers among them, are held for this step only.
set block [ord::get_db_block]
set held {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
utl::report "Placement repair: [llength $held] port cells held"

report_worst_slack -max
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
report_worst_slack -max
report_tns

foreach inst $held {
  $inst setDoNotTouch 0
}

# legal rows again
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max

write_db $::env(PLACE_REPAIR_RESULT)
