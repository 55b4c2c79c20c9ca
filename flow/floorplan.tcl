# ============================================================================
# floorplan.tcl : core size for the starting utilization
# ============================================================================

# The floorplan step sizes the core from the netlist's area alone. Scan flops,
# spare cells and well taps come in later in the floorplan stage, so the
# utilization asked of it is scaled down until all of them together fill
# FLOORPLAN_UTILIZATION percent of the core, macros included.

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
set target  [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect  $::env(CORE_ASPECT_RATIO)

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# netlist
set netlist_area 0.0
set scan_growth  0.0
set instances    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  set netlist_area [expr {$netlist_area + $area}]
  incr instances
  if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
    set twin [$db findMaster $twin_name]
    set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
  }
}

# spares, SPARE_SHARE percent of the instances in even sets of SPARE_CELLS
set set_area 0.0
foreach name $::env(SPARE_CELLS) {
  set set_area [expr {$set_area + [master_area [$db findMaster $name]]}]
}
set set_size   [llength $::env(SPARE_CELLS)]
set spare_area [expr {$::env(SPARE_SHARE) / 100.0 * $instances * $set_area / $set_size}]

# well taps, one each TAP_DISTANCE along every row and one at each end
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set row_height [expr {double([$tap_master getHeight]) / $dbu}]
set core_area  [expr {($netlist_area + $scan_growth + $spare_area) / $target}]
foreach pass {1 2} {
  set width     [expr {sqrt($core_area / $aspect)}]
  set rows      [expr {$width * $aspect / $row_height}]
  set tap_count [expr {$rows * ($width / $::env(TAP_DISTANCE) + 2)}]
  set tap_area  [expr {$tap_count * [master_area $tap_master]}]
  set core_area [expr {($netlist_area + $scan_growth + $spare_area + $tap_area) / $target}]
}

set ::env(CORE_UTILIZATION) [format %.3f [expr {100.0 * $netlist_area / $core_area}]]

utl::report "Floorplan: netlist [format %.0f $netlist_area] um2, scan [format %.0f $scan_growth],\
  spares [format %.0f $spare_area], taps [format %.0f $tap_area], core [format %.0f $core_area] um2"
utl::report "Floorplan: netlist utilization $::env(CORE_UTILIZATION)% for\
  $::env(FLOORPLAN_UTILIZATION)% at the end of the stage"
