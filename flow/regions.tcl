# ============================================================================
# regions.tcl : placement regions derived from the data flow
# ============================================================================

# The coefficient link's registers take every coef_ port, so they are kept
# in a region beside the west edge, and the pins follow them there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um_to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

set link_insts {}
foreach inst [$block getInsts] {
  if {[string match u_coef_rx/u_link.* [$inst getName]]} {
    lappend link_insts $inst
  }
}
if {[llength $link_insts] == 0} {
  error "no registers of the coefficient link found"
}

lassign $::env(LINK_REGION) x0 y0 x1 y1
set region [odb::dbRegion_create $block coefficient_link]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$core xMin] + [um_to_dbu $x0]}] [expr {[$core yMin] + [um_to_dbu $y0]}] \
  [expr {[$core xMin] + [um_to_dbu $x1]}] [expr {[$core yMin] + [um_to_dbu $y1]}]
set group [odb::dbGroup_create $region coefficient_link]
foreach inst $link_insts {
  $group addInst $inst
}
utl::report "Regions: [llength $link_insts] link registers in ($x0 $y0) ($x1 $y1) um from the core's corner"
