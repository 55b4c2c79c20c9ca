# ============================================================================
# shift_hold.tcl : hold repair under the scan shift constraints
# ============================================================================

# In shift mode the tester drives core_rst_n like any other input, so the
# removal check at the reset synchronizer holds in that mode alone, and the
# layout constraints leave it out. This runs in a session of its own,
# because constraints read over others keep the earlier exceptions and case
# analysis. It reads SHIFT_HOLD_DB and writes SHIFT_HOLD_RESULT.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_HOLD_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set ::clock_tree_built 1
set ::env(SDC_MODE) shift
read_sdc $::env(CONSTRAINTS_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# The removal check at the reset synchronizer lost 36 ps at FF between this
# repair and the routed layout, so the raw reset is repaired here as if it
# came 60 ps before its budget.
set_input_delay {*}[at_mean_arrival core_clk] -min -60 [get_ports core_rst_n]

# The synchronizer's clear pins get a net of their own, so that the delay
# that their removal check needs here stays off the raw reset's path through
# the bypass to the gated ready and valid outputs, which has 480 ps in
# functional mode.
insert_buffer -load_pins [get_pins {u_core_reset.stage*/RESETN}] -buffer_cell BUFx2_ASAP7_75t_R \
  -buffer_name reset_sync_clear -net_name reset_sync_clear

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# The later repairs run under the layout constraints, which see no purpose
# in these cells, so they are kept.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr added
  }
}
utl::report "Timing: $added hold cells for shift mode, kept"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
report_worst_slack -min

write_db $::env(SHIFT_HOLD_RESULT)
