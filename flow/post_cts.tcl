# ============================================================================
# post_cts.tcl : SRAM clocks on the register tree, port budgets, repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_repeater {instance} {
  set cell [get_lib_cells -of_objects $instance]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc centre_of {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Leaf buffers of the tree below a net, as {instance x y}: repeaters whose
# output reaches a register clock pin. Only repeaters with an even count of
# inverters before them are kept, so that a leaf carries the clock upright.
proc leaf_buffers {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
      set instance [get_cells -of_objects $pin]
      if {![is_repeater $instance]} {
        continue
      }
      set flip [expr {$inverted ^ [get_property [get_lib_cells -of_objects $instance] is_inverter]}]
      set out [get_nets -quiet -of_objects [get_pins -of_objects $instance -filter "direction == output"]]
      if {$out eq ""} {
        continue
      }
      set reaches_register 0
      foreach load [get_pins -quiet -of_objects $out -filter "direction == input"] {
        if {[get_property $load is_register_clock] && ![is_repeater [get_cells -of_objects $load]]} {
          set reaches_register 1
        }
      }
      if {$reaches_register && !$flip} {
        set inst [[ord::get_db_block] findInst [get_full_name $instance]]
        lappend found [list [get_full_name $instance] {*}[centre_of [$inst getBBox]]]
      }
      lappend pending [list [get_full_name $out] $flip]
    }
  }
  return $found
}

# ------------------------------------------------------------------ SRAM clock pins

# Each SRAM clock pin gets a buffer of its own, of the same cell as the
# nearest leaf buffer of its branch and fed by the same net, so that it is
# clocked with the registers of that leaf. Hanging the pin on the leaf net
# itself would add 25 fF to that leaf and put its registers late.
foreach entry $::sram_clock_pins {
  lassign $entry sram_name pin_name driver
  set iterm [[$block findInst $sram_name] findITerm $pin_name]
  lassign [centre_of [$iterm getBBox]] pin_x pin_y

  if {[lindex $driver 0] eq "port"} {
    set branch [[[$block findBTerm [lindex $driver 1]] getNet] getName]
  } else {
    set branch [[[[$block findInst [lindex $driver 1]] findITerm [lindex $driver 2]] getNet] getName]
  }

  set nearest ""
  set distance 1e9
  foreach leaf [leaf_buffers $branch] {
    lassign $leaf name x y
    set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$span < $distance} {
      set distance $span
      set nearest $name
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer below $branch for $sram_name/$pin_name"
  }

  set feed [get_nets -of_objects [get_pins -of_objects [get_cells $nearest] -filter "direction == input"]]
  $iterm connect [$block findNet [get_full_name $feed]]
  set cell [get_property [get_lib_cells -of_objects [get_cells $nearest]] name]
  set side [expr {[[$block findInst $sram_name] getOrient] eq "R0" ? -2.0 : 2.0}]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $sram_name/$pin_name] \
    -location [list [expr {$pin_x + $side}] $pin_y] -buffer_name sram_clock -net_name sram_clock]
  set_dont_touch $buffer
  utl::report [format "Clock: %s/%s beside leaf %s (%.1f um), %s" $sram_name $pin_name $nearest $distance $cell]
}

# ------------------------------------------------------------------ output buffers

# Every output port is driven by a buffer of its own. The scan outputs lose
# theirs when the chains are stitched to the last flop, and repairs may take
# out one that does not pay for itself, so these stay under dont_touch.
set die_y0 [expr {double([[$block getDieArea] yMin]) / $dbu}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [is_repeater [get_cells [$driver getName]]]} {
    continue
  }
  lassign [centre_of [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] port_x port_y
  set buffer [insert_buffer -buffer_cell $::env(OUTPUT_BUFFER_CELL) -net [get_nets [$net getName]] \
    -location [list $port_x [expr {max($port_y, $die_y0 + 3.0)}]] -buffer_name output -net_name output]
  set_dont_touch $buffer
  utl::report "Ports: [$bterm getName] gets [get_full_name $buffer]"
}

# ------------------------------------------------------------------ constraints after the tree

# Port budgets count from the mean arrival at the registers, which the
# constraints find once the tree is marked built.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------ timing repair

# Setup at the slow corner and hold at the fast one, both in one call.
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
