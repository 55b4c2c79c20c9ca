# ============================================================================
# cts.tcl : SRAM clocks off, core clock trunk to the die middle
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------ SRAM clock pins

# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers that feed them. Their clock pins are taken off here
# and joined to a leaf of the register tree once it is built (post_cts.tcl),
# which keeps hold into the SRAMs to the skew of one leaf.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![get_property $pin is_register_clock]} {
      continue
    }

    # The driver of the net names the clock branch, since the net itself is
    # rebuilt by the tree.
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [list inst [[$other getInst] getName] [[$other getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      set driver [list port [$bterm getName]]
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $driver]
    $iterm disconnect
  }
}
utl::report "Clock: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# ------------------------------------------------------------------ wire estimates

# The platform prices clock wires at about 51 ohm/um. The tree's upper
# levels route on M6 and M7 and its leaves mostly on M2 to M4, so M5 stands
# for the mix.
set_wire_rc -clock -layer M5
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)

# ------------------------------------------------------------------ core clock trunk

# core_clk enters at the southwest corner and the prediction region, the
# furthest from it, lies around the middle of the die. A chain of buffers
# carries the clock there on M6 and M7, and the tree is built from its end.
set clock_port [$block findBTerm $::env(CLOCK_TRUNK_PORT)]
set pin_box    [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set start_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set start_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

set die        [$block getDieArea]
set end_x      [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set end_y      [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# one buffer beside the pin, then one every CLOCK_TRUNK_SPACING along the way
set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set spans  [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_SPACING))))}]

# Each buffer goes in after the one before it, between that and the loads,
# so the loads stay on the last net, which becomes the tree's root.
set ::clock_trunk_cells {}
set root_net [get_full_name [get_nets [[$clock_port getNet] getName]]]
for {set stage 0} {$stage <= $spans} {incr stage} {
  set share [expr {double($stage) / $spans}]
  set x [expr {$start_x + $share * ($end_x - $start_x)}]
  set y [expr {$start_y + $share * ($end_y - $start_y)}]
  if {$stage == 0} {
    set y [expr {$y + 2.0}]
  }
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_CELL) -net $root_net \
    -location [list $x $y] -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage]
  lappend ::clock_trunk_cells [get_full_name $buffer]
  set root_net [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
}

# The trunk nets are the inputs of the buffers after the first. They get
# double width and spacing, and dont_touch keeps the tree builder from
# buffering them again. The root net is left free for the tree.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach name $::clock_trunk_cells {
  set_dont_touch [get_cells $name]
}
foreach name [lrange $::clock_trunk_cells 1 end] {
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == input"]]
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
  set_dont_touch $net
}

utl::report [format "Clock: trunk of %d %s from (%.1f, %.1f) to (%.1f, %.1f), %.0f um" \
  [llength $::clock_trunk_cells] $::env(CLOCK_TRUNK_CELL) $start_x $start_y $end_x $end_y $length]
