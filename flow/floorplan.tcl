# ============================================================================
# floorplan.tcl : starting utilization in the frozen outline
# ============================================================================

# The die and core are the outline of the RTL freeze (DIE_AREA, CORE_AREA).
# This estimates what the netlist, its scan flops, the spares and the taps
# will fill of that core once the floorplan stage ends, for the log.

set block   [ord::get_db_block]
set db      [ord::get_db]
set dbu     [$block getDbUnitsPerMicron]
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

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
set rows       [expr {($core_y1 - $core_y0) / $row_height}]
set tap_count  [expr {$rows * (($core_x1 - $core_x0) / $::env(TAP_DISTANCE) + 2)}]
set tap_area   [expr {$tap_count * [master_area $tap_master]}]
set starting   [expr {100.0 * ($netlist_area + $scan_growth + $spare_area + $tap_area) / $core_area}]

utl::report "Floorplan: netlist [format %.0f $netlist_area] um2, scan [format %.0f $scan_growth],\
  spares [format %.0f $spare_area], taps [format %.0f $tap_area], core [format %.0f $core_area] um2"
utl::report "Floorplan: starting utilization [format %.1f $starting]% in the outline of the RTL freeze,\
  which gave $::env(FLOORPLAN_UTILIZATION)%"
