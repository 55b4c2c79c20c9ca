# ============================================================================
# pins.tcl : pin edges by interface
# ============================================================================

# Coefficients enter on the west, luma is exchanged in the middle third of
# the north edge and chroma leaves on the east. The south edge holds the
# AHB slave, clocks, resets and scan ports, with core_clk at its west end,
# where the decoder's clock block sits.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set width  [expr {double([$die dx]) / $dbu}]

place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list [expr {$die_x0 + 3.0}] $die_y0] \
  -force_to_die_boundary

set_io_pin_constraint -pin_names [get_ports coef_*] -region left:*
set_io_pin_constraint -pin_names [get_ports luma_*] \
  -region top:[expr {$die_x0 + $width / 3}]-[expr {$die_x0 + 2 * $width / 3}]
set_io_pin_constraint -pin_names [get_ports chroma_*] -region right:*

# The register block and its crossing sit at the west end of the south edge.
set_io_pin_constraint -pin_names [get_ports {h* fabric_clk core_rst_n fabric_rst_n}] \
  -region bottom:[expr {$die_x0 + 6.0}]-[expr {$die_x0 + $width / 2}]
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region bottom:*
