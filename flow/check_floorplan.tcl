# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of the layout
# ============================================================================

# CHECK_STAGE floorplan reads the floorplan (utilization, shape, macros,
# keep-outs, spares, grid and routing layers); CHECK_STAGE place reads the
# placed layout (pin edges, scan chains). Each failure is printed, and any
# failure ends the run with an error.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures {}

proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}

# ================================================================== floorplan

if {$::env(CHECK_STAGE) eq "floorplan"} {

  # ---------------------------------------------------------------- size

  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  puts [format "utilization %.1f%% at the floorplan in the outline of the RTL freeze, which gave %s%%" \
    $utilization $::env(FLOORPLAN_UTILIZATION)]
  lassign $::env(DIE_AREA) want_x0 want_y0 want_x1 want_y1
  foreach {edge want} [list xMin $want_x0 yMin $want_y0 xMax $want_x1 yMax $want_y1] {
    if {abs([um [$die $edge]] - $want) > 0.001} {
      fail "die $edge at [format %.3f [um [$die $edge]]] um, not the outline's $want um"
    }
  }
  set shape [expr {double([$die dx]) / [$die dy]}]
  if {abs($shape / 1.5 - 1.0) > 0.02} {
    fail "die is [format %.3f $shape]:1, not 1.5:1"
  }

  # ---------------------------------------------------------------- macros

  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set master [[$inst getMaster] getName]
    if {$orient ni {R0 MY}} {
      fail "macro $name stands $orient, not upright with its pins to the side"
    }
    if {$master eq "fakeram_256x64" && [$box xMax] > $middle} {
      fail "transpose SRAM $name lies east of the core's middle"
    }

    # Stacked on the core's north edge: the top of its column within one
    # M4 track of the edge, and each macro under another MACRO_STACK_GAP
    # below it, to within one track.
    set above [$core yMax]
    set gap 0.0
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] == [$box xMin] && [$other_box yMin] >= [$box yMax]} {
        set above [expr {min($above, [$other_box yMin])}]
        set gap $::env(MACRO_STACK_GAP)
      }
    }
    set short [expr {$above - [$box yMax] - $gap * $dbu}]
    if {$short < -0.001 * $dbu || $short > 0.05 * $dbu} {
      fail "macro $name is [um [expr {$above - [$box yMax]}]] um short of the north edge or the macro above"
    }

    # Back to back: the neighbour on the side away from the pins is the
    # mirrored partner, and the pin side has a channel for its logic.
    set partner ""
    set pin_gap [expr {[$core dx]}]
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
      if {$orient eq "R0"} {
        if {[$other_box xMin] == [$box xMax]} { set partner $other }
        if {[$other_box xMax] <= [$box xMin]} {
          set pin_gap [expr {min($pin_gap, [$box xMin] - [$other_box xMax])}]
        }
      } else {
        if {[$other_box xMax] == [$box xMin]} { set partner $other }
        if {[$other_box xMin] >= [$box xMax]} {
          set pin_gap [expr {min($pin_gap, [$other_box xMin] - [$box xMax])}]
        }
      }
    }
    if {$orient eq "R0"} {
      set pin_gap [expr {min($pin_gap, [$box xMin] - [$core xMin])}]
    } else {
      set pin_gap [expr {min($pin_gap, [$core xMax] - [$box xMax])}]
    }
    if {$partner eq "" || [$partner getOrient] eq $orient || [[$partner getBBox] yMin] != [$box yMin]} {
      fail "macro $name has no mirrored partner back to back with it"
    }
    if {[um $pin_gap] < $::env(MACRO_CHANNEL) - 0.1} {
      fail "macro $name has [format %.1f [um $pin_gap]] um in front of its pins"
    }

    # keep-outs: no row within the halo, a soft blockage in front of the pins
    set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] + $halo - 1 && [$row_box xMax] > [$box xMin] - $halo + 1
          && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
        fail "row [$row getName] reaches into the halo of macro $name"
        break
      }
    }
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr inputs
      }
    }
    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set room [expr {$::env(HOLD_BUFFERS_PER_PIN) * $inputs * [$buffer getWidth] * double([$buffer getHeight])}]
    set kept 0.0
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} continue
      set area [$blockage getBBox]
      set front [expr {$orient eq "R0" ? [$area xMax] <= [$box xMin] : [$area xMin] >= [$box xMax]}]
      set beside [expr {$orient eq "R0" ? [$box xMin] - [$area xMax] : [$area xMin] - [$box xMax]}]
      if {$front && $beside <= $halo + 1 && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
        set kept [expr {$kept + double([$area dx]) * [$area dy]}]
      }
    }
    if {$kept < 0.99 * $room / 0.7} {
      fail "macro $name keeps [format %.1f [expr {$kept / $dbu / $dbu}]] um2 free for hold buffers,\
        short of [format %.1f [expr {$room / 0.7 / $dbu / $dbu}]]"
    }
  }

  # channel mouths: every gap under two channels wide in the macro band is
  # covered at its lower end by a soft blockage
  set band_bottom [$core yMax]
  set spans [list [list [$core xMin] [$core xMin]] [list [$core xMax] [$core xMax]]]
  foreach inst $macros {
    set box [$inst getBBox]
    set band_bottom [expr {min($band_bottom, [$box yMin])}]
    lappend spans [list [$box xMin] [$box xMax]]
  }
  set spans [lsort -integer -index 0 $spans]
  set reach [lindex $spans 0 1]
  foreach span [lrange $spans 1 end] {
    lassign $span left right
    set gap [expr {$left - $reach}]
    if {$gap > 0.1 * $dbu && $gap < 2 * $::env(MACRO_CHANNEL) * $dbu} {
      set covered 0
      foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && [$area xMin] <= $reach && [$area xMax] >= $left
            && [$area yMin] < $band_bottom && [$area yMax] > $band_bottom} {
          set covered 1
        }
      }
      if {!$covered} {
        fail "the channel mouth at x = [um $reach] um has no soft blockage"
      }
    }
    set reach [expr {max($reach, $right)}]
  }

  # ---------------------------------------------------------------- spares

  source $::env(FLOW_ROOT)/flow/spare_reach.tcl
  set spares 0
  set instances 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      if {[[$inst getMaster] getName] in $::env(SPARE_CELLS)} {
        incr spares
      }
    } elseif {![$inst isEndCap] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      incr instances
    }
  }
  set share [expr {100.0 * $spares / $instances}]
  if {abs($share - $::env(SPARE_SHARE)) > 0.5} {
    fail "spares are [format %.2f $share]% of the instances"
  }
  set worst [spare_worst $::env(SPARE_REACH)]
  if {$worst > $::env(SPARE_REACH)} {
    fail "a core point lies [format %.1f $worst] um from the nearest full spare set"
  }

  # ---------------------------------------------------------------- grid and layers

  if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
    fail "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
  }
  foreach net {VDD VSS} {
    set pin_layers {}
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          dict set pin_layers [[$shape getTechLayer] getName] 1
        }
      }
    }
    if {[dict keys $pin_layers] ne "M7"} {
      fail "$net has pins on [dict keys $pin_layers], not on M7 alone"
    }
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
          fail "$net has grid wires on [$layer getName]"
          break
        }
      }
    }
  }
}

# ================================================================== placed layout

if {$::env(CHECK_STAGE) eq "place"} {

  # ---------------------------------------------------------------- pin edges

  set third [expr {[$die dx] / 3}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set edges {}
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    switch -glob $name {
      coef_*   { set want west }
      luma_*   { set want north }
      chroma_* { set want east }
      default  { set want south }
    }
    if {$edges ne $want} {
      fail "pin $name lies on the [join $edges ,] edge, not the $want edge"
    }
    if {$want eq "north" && ([$box xMin] < [$die xMin] + $third || [$box xMax] > [$die xMax] - $third)} {
      fail "pin $name lies outside the middle third of the north edge"
    }
    if {$name eq "core_clk" && [$box xMin] - [$die xMin] > 10 * $dbu} {
      fail "core_clk lies [um [expr {[$box xMin] - [$die xMin]}]] um from the southwest corner"
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level < 2 || $level > 7} {
          fail "pin $name is on [[$shape getTechLayer] getName]"
        }
      }
    }
  }

  # ---------------------------------------------------------------- scan chains

  set ::env(SDC_MODE) func
  read_sdc $::env(FLOW_ROOT)/flow/constraints/ilkley_cip.sdc

  proc clock_of {inst} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      return ""
    }
    get_name [lindex $clocks 0]
  }

  # Cell pins and ports that a net reaches through buffers and inverters.
  proc reached {net} {
    set found {}
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set out [$inst getFirstOutput]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend found {*}[reached [$out getNet]]
        }
      } else {
        lappend found $iterm
      }
    }
    return $found
  }

  # The first stage of a synchronizer takes its data from another clock, or
  # from an input that has none (the asynchronous resets aside), and feeds
  # the data pin of one flop alone, apart from the scan path.
  proc first_stage {inst clock} {
    set functional {}
    foreach item [reached [[$inst findITerm QN] getNet]] {
      if {[string match *dbITerm* $item] && [[$item getMTerm] getName] ne "SI"} {
        lappend functional $item
      }
    }
    if {[llength $functional] != 1 || [[[lindex $functional 0] getMTerm] getName] ne "D"} {
      return 0
    }
    set data [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
    foreach path_end [find_timing_paths -to $data -path_delay max -group_path_count 20 -endpoint_path_count 20] {
      set start [$path_end startpoint_clock]
      if {[get_full_name [$path_end startpoint]] in $::env(ASYNC_INPUTS)} continue
      if {$start eq "NULL" || [get_name $start] ne $clock} {
        return 1
      }
    }
    return 0
  }

  set on_chain {}
  set index 0
  foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock count
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain; incr index} {
      set net [[$block findBTerm scan_in\[$index\]] getNet]
      set length 0
      set last ""
      while {1} {
        set next {}
        foreach item [reached $net] {
          if {[string match *dbITerm* $item] && [[$item getMTerm] getName] eq "SI"} {
            lappend next [$item getInst]
          }
        }
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
          fail "chain $index forks at net [$net getName]"
          break
        }
        set inst [lindex $next 0]
        if {[dict exists $on_chain $inst]} {
          fail "flop [$inst getName] is on chain $index and chain [dict get $on_chain $inst]"
          break
        }
        dict set on_chain $inst $index
        if {[clock_of $inst] ne $clock} {
          fail "flop [$inst getName] on chain $index is clocked by [clock_of $inst], not $clock"
        }
        incr length
        set last $inst
        set net [[$inst findITerm QN] getNet]
      }
      set ports [lmap item [reached $net] {
        if {![string match *dbBTerm* $item]} continue
        $item getName
      }]
      if {"scan_out\[$index\]" ni $ports} {
        fail "chain $index does not end on scan_out\[$index\]"
      }
      if {$last ne "" && [first_stage $last $clock]} {
        fail "chain $index ends on [$last getName], the first stage of a synchronizer"
      }
      lappend lengths $length
    }
    # The stitcher keeps a flop beside the one it feeds, so chains may differ
    # by a few flops; a spread over 0.5% of the longest chain is a fault.
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread_limit [expr {max(2, int(0.005 * $longest))}]
    if {$longest - [tcl::mathfunc::min {*}$lengths] > $spread_limit} {
      fail "$clock chains are not balanced: [join $lengths { }]"
    }
    puts "$clock chains: [join $lengths { }]"
  }
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
      fail "scan flop [$inst getName] is on no chain"
    }
  }
}

# ================================================================== verdict

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan ($::env(CHECK_STAGE)): [llength $failures] failures"
  exit 1
}
puts "check_floorplan ($::env(CHECK_STAGE)): passed"
