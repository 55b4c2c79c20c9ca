# ============================================================================
# link_report.tcl : coefficient link placement and slack
# ============================================================================

# Reads LINK_DB at the slow corner with placement parasitics and prints where
# the link's registers sit against the coef_ pins, with the worst paths from
# and to those registers.
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(LINK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 0
read_sdc $::env(CONSTRAINTS_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# pins of the link
set pin_x 0.0
set pin_y 0.0
set pins  0
foreach bterm [$block getBTerms] {
  if {![string match coef_* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  incr pins
}
set pin_x [expr {$pin_x / $pins}]
set pin_y [expr {$pin_y / $pins}]

# link registers and the receiver
foreach {label pattern} {link u_coef_rx/u_link.* receiver u_coef_rx/*} {
  set sum_x 0.0
  set sum_y 0.0
  set far   0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set far   [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
    incr count
  }
  puts [format "link_report: %-8s %6d cells, centre (%.0f, %.0f) um, %.0f um from the pins' centre (%.0f, %.0f), farthest %.0f um" \
    $label $count [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
    [expr {abs($sum_x / $count - $pin_x) + abs($sum_y / $count - $pin_y)}] $pin_x $pin_y $far]
}

# worst paths in and out of the link
foreach {label arguments} [list "pins to link" [list -from [get_ports coef_*]] \
                                "link onwards" [list -from [get_pins -hierarchical u_coef_rx/u_link*/CLK]]] {
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -endpoint_path_count 1]
  foreach path $paths {
    puts [format "link_report: %-12s worst slack %.1f ps at %s" $label \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
}
