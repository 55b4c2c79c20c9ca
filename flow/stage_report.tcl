# ============================================================================
# stage_report.tcl : slack and area of one layout stage
# ============================================================================

# Reads STAGE_DB at one corner (STAGE_CORNER, SS or FF) under the
# constraints of SDC_MODE, with the tree marked built where STAGE_TREE is 1,
# and appends a line to STAGE_REPORT. Parasitics come from STAGE_SPEF, else
# from the global routes kept in the database, else from the placement.

set corner $::env(STAGE_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

source $::env(PLATFORM_DIR)/setRC.tcl

set parasitics placement
if {[info exists ::env(STAGE_SPEF)] && [file exists $::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
  set parasitics extracted
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
}

# The port budgets' reference register is found from the wires, so the
# constraints come after them.
if {$::env(STAGE_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(CONSTRAINTS_SDC)

# ------------------------------------------------------------------ figures

proc worst_slack {side} {
  with_output_to_variable text {report_worst_slack -$side -digits 3}
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value
  return $value
}

set setup_worst [worst_slack max]
set hold_worst  [worst_slack min]
set setup_total 0.0
set setup_count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set setup_total [expr {$setup_total + [sta::time_sta_ui [$path_end slack]]}]
  incr setup_count
}
set hold_total 0.0
set hold_count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set hold_total [expr {$hold_total + [sta::time_sta_ui [$path_end slack]]}]
  incr hold_count
}

# cell area without taps and fill
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set area  0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}

set line [format "%-12s %-6s %-3s %-14s %9.1f %11.1f %7d %9.1f %9.1f %7d %8d %10.0f" \
  [file rootname [file tail $::env(STAGE_DB)]] $::env(SDC_MODE) $corner $parasitics \
  $setup_worst [expr {$setup_total / 1000.0}] $setup_count $hold_worst $hold_total $hold_count $cells $area]
set out [open $::env(STAGE_REPORT) a]
puts $out $line
close $out
puts $line

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
