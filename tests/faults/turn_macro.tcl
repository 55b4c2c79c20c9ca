# ============================================================================
# turn_macro.tcl : plant a turned SRAM in a floorplan database
# ============================================================================

# Reads FAULT_DB and writes it back with the first instance of the macro
# FAULT_MASTER turned to FAULT_ORIENT about its own centre.

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set turned ""
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [[$inst getMaster] getName] eq $::env(FAULT_MASTER)} {
    set turned $inst
    break
  }
}
if {$turned eq ""} {
  puts "turn_macro: no instance of $::env(FAULT_MASTER)"
  exit 1
}

# turned in place, the same centre
set box [$turned getBBox]
set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
$turned setPlacementStatus PLACED
$turned setOrient $::env(FAULT_ORIENT)
set box [$turned getBBox]
lassign [$turned getLocation] origin_x origin_y
$turned setLocation [expr {$origin_x + $centre_x - ([$box xMin] + [$box xMax]) / 2}] \
  [expr {$origin_y + $centre_y - ([$box yMin] + [$box yMax]) / 2}]
$turned setPlacementStatus FIRM

puts "turn_macro: [$turned getName] turned to [$turned getOrient]"
write_db $::env(FAULT_DB)
