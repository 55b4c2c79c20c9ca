# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

# SCAN_CHAINS gives each clock its number of chains, which take the scan
# ports in that order (eight on core_clk, then one on fabric_clk). A clock's
# scan flops, spares included, are cut into equal vertical strips, one chain
# each, and each chain runs up the west half of its strip and down the east
# half in bands, so that both its ends lie at the south edge beside its scan
# ports. A synchronizer's first stage is always followed by the flop that it
# feeds, so that it feeds nothing else and no chain ends on it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {5 * $dbu}]

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through clock gates and repeaters.
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# The cell pins that a net reaches through repeaters.
proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set out [$inst getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend found {*}[sinks_of [$out getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# ------------------------------------------------------------------ scan flops by clock

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
      error "scan flop [$inst getName] has no clock port behind it"
    }
    dict lappend flops $root $inst
  }
}

# A flop whose output reaches the data pin of one other flop alone leads it
# in the chain, which covers every synchronizer's first stage.
set follower {}
set followed {}
dict for {root members} $flops {
  foreach inst $members {
    set out [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} continue
    set sinks [sinks_of $out]
    if {[llength $sinks] != 1} continue
    set sink [lindex $sinks 0]
    set next [$sink getInst]
    if {[[$sink getMTerm] getName] eq "D" && [string match SDFH* [[$next getMaster] getName]]
        && ![dict exists $followed $next] && $next ne $inst} {
      dict set follower $inst $next
      dict set followed $next $inst
    }
  }
}

# ------------------------------------------------------------------ chain order

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops in bands of height band, each band crossed in turn from alternate
# sides, rising (up 1) or falling (up 0).
proc snake {members band up} {
  set keyed {}
  foreach inst $members {
    lassign [centre $inst] x y
    lappend keyed [list [expr {$y / $band}] $x $inst]
  }
  set bands [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {!$up} {
    set bands [lreverse $bands]
  }
  set order {}
  set rightward 1
  foreach number $bands {
    set row [lsearch -all -inline -index 0 -integer $keyed $number]
    set row [lsort -integer -index 1 [expr {$rightward ? "-increasing" : "-decreasing"}] $row]
    lappend order {*}[lmap item $row {lindex $item 2}]
    set rightward [expr {!$rightward}]
  }
  return $order
}

set chains {}
set port_index 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] root count
  if {![dict exists $flops $root]} {
    error "no scan flops on $root"
  }
  set leaders [lmap inst [dict get $flops $root] {
    if {[dict exists $followed $inst]} continue
    set inst
  }]
  set leaders [lsort -integer -index 0 [lmap inst $leaders {list [lindex [centre $inst] 0] $inst}]]

  # strips of equal length, counting followers with their leaders
  set total [llength [dict get $flops $root]]
  set strips {}
  set strip {}
  set length 0
  set done 0
  foreach item $leaders {
    set inst [lindex $item 1]
    set group [list $inst]
    while {[dict exists $follower [lindex $group end]]} {
      lappend group [dict get $follower [lindex $group end]]
    }
    lappend strip $group
    incr length [llength $group]
    if {[llength $strips] < $count - 1 && $done + $length >= ($total * ([llength $strips] + 1)) / $count} {
      lappend strips $strip
      incr done $length
      set strip {}
      set length 0
    }
  }
  lappend strips $strip

  foreach strip $strips {
    set heads [lmap group $strip {lindex $group 0}]
    set xs [lsort -integer [lmap inst $heads {lindex [centre $inst] 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach inst $heads {
      if {[lindex [centre $inst] 0] < $middle} {
        lappend west $inst
      } else {
        lappend east $inst
      }
    }
    set order {}
    foreach head [concat [snake $west $band 1] [snake $east $band 0]] {
      lappend order $head
      while {[dict exists $follower [lindex $order end]]} {
        lappend order [dict get $follower [lindex $order end]]
      }
    }
    lappend chains [list $root $port_index $order]
    incr port_index
  }
}

# ------------------------------------------------------------------ stitching

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  $bterm getNet
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  $iterm getNet
}

# Removes the repeaters and tie cells left driving nothing once a scan
# output takes its chain's last flop.
proc remove_unloaded {net} {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  if {![is_repeater $inst] && ![string match TIE* [[$inst getMaster] getName]]} {
    return
  }
  set inputs [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }]
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_unloaded $input
  }
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain clock length first last"
foreach chain $chains {
  lassign $chain root index order
  set previous [port_net scan_in\[$index\]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set out_port [$block findBTerm scan_out\[$index\]]
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    if {[llength [$old getITerms]] > 1} {
      $old rename "scan_out_${index}_detached"
    }
    remove_unloaded $old
  }
  $out_port connect $previous
  puts $report "$index $root [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report

# ------------------------------------------------------------------ scan ports

# Each chain's ports move beside its first and last flop on the south edge.
# The other south pins are placed by then, so a port steps along the edge
# to the nearest position at least three tracks from any of them.
set die_y0    [expr {double([[$block getDieArea] yMin]) / $dbu}]
set pin_layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
set clearance [expr {3.0 * [$pin_layer getPitchX] / $dbu}]

proc south_pin_x {block dbu die_y0 skip} {
  set taken {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $skip} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      if {[$box yMin] <= round($die_y0 * $dbu)} {
        lappend taken [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      }
    }
  }
  return $taken
}

proc free_x {x taken clearance} {
  for {set step 0} {$step < 2000} {incr step} {
    foreach candidate [list [expr {$x + $step * $clearance}] [expr {$x - $step * $clearance}]] {
      set clear 1
      foreach other $taken {
        if {abs($candidate - $other) < $clearance} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "no free south pin position near $x"
}

foreach chain $chains {
  lassign $chain root index order
  foreach {port inst} [list scan_in\[$index\] [lindex $order 0] scan_out\[$index\] [lindex $order end]] {
    set x     [expr {double([lindex [centre $inst] 0]) / $dbu}]
    set taken [south_pin_x $block $dbu $die_y0 $port]
    set x     [free_x $x $taken $clearance]
    place_pin -pin_name $port -layer $::env(IO_PLACER_V) -location [list $x $die_y0] -force_to_die_boundary
  }
}

utl::report "Scan: [llength $chains] chains, lengths [join [lmap chain $chains {llength [lindex $chain 2]}] { }],\
  [dict size $follower] flops kept before the flop that they feed"
