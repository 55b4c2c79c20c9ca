# ============================================================================
# spares.tcl : spare cell clusters within reach of every core point
# ============================================================================

# Each cluster holds sets of SPARE_CELLS, as many as make SPARE_SHARE percent
# of the instances together, and a tie cell for their inputs, in blocks of
# one set packed three rows high, so that a block beside an SRAM pair still
# reaches the pair's middle. The clusters start on a square grid whose
# diagonal keeps every point within SPARE_REACH; a grid point over a macro
# moves to the nearest free place, and further clusters go beside each point,
# also over a macro, that is still left out. The spare flops sit on core_clk
# and scan_en before the tree is built, and the chains take them in when they
# are stitched.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach $::env(SPARE_REACH)

source $::env(FLOW_ROOT)/flow/spare_reach.tcl

# ------------------------------------------------------------------ cluster layout

# The cells of a cluster come in blocks of one set of SPARE_CELLS each, the
# last block with the rest of the count and the first with the tie cell. A
# block is packed widest first into the least filled of three rows, so that
# every kind lies within a cell's width of the others. Each block is
# {span layout}, and its layout lists {name level offset width} of each
# cell, in database units from the block's lower left corner.
proc cluster_blocks {count} {
  set db [ord::get_db]
  set kinds $::env(SPARE_CELLS)
  set widths {}
  foreach name [concat $kinds $::env(SPARE_TIE_CELL)] {
    dict set widths $name [[$db findMaster $name] getWidth]
  }

  set contents {}
  for {set first 0} {$first < $count} {incr first [llength $kinds]} {
    lappend contents [lrange $kinds 0 [expr {min([llength $kinds], $count - $first) - 1}]]
  }
  lset contents 0 end+1 $::env(SPARE_TIE_CELL)

  set blocks {}
  foreach names $contents {
    set fill {0 0 0}
    set layout {}
    foreach name [lsort -command [list apply {{widths a b} {
        expr {[dict get $widths $b] - [dict get $widths $a]}}} $widths] $names] {
      set level [lsearch -exact $fill [tcl::mathfunc::min {*}$fill]]
      lappend layout [list $name $level [lindex $fill $level] [dict get $widths $name]]
      lset fill $level [expr {[lindex $fill $level] + [dict get $widths $name]}]
    }
    lappend blocks [list [tcl::mathfunc::max {*}$fill] $layout]
  }
  return $blocks
}

# How far the farthest kind of a cluster at (start, bottom) lies from (x, y).
proc cluster_reach {layout start bottom x y} {
  set nearest {}
  foreach cell $layout {
    lassign $cell name level offset width
    if {$name eq $::env(SPARE_TIE_CELL)} continue
    set cx [expr {$start + $offset + $width / 2.0}]
    set cy [expr {$bottom + ($level + 0.5) * $::spare_row_height}]
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {![dict exists $nearest $name] || $distance < [dict get $nearest $name]} {
      dict set nearest $name $distance
    }
  }
  tcl::mathfunc::max {*}[dict values $nearest]
}

# ------------------------------------------------------------------ free places

# Row segments by height, each with the spans that placed cells (taps and
# spares) take.
proc free_rows {} {
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![$inst isBlock]} {
      set cell [$inst getBBox]
      dict lappend placed [$cell yMin] [list [$cell xMin] [$cell xMax]]
    }
  }
  set ::spare_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set taken {}
    if {[dict exists $placed [$box yMin]]} {
      set taken [dict get $placed [$box yMin]]
    }
    dict lappend ::spare_rows [$box yMin] [list $row [$box xMin] [$box xMax] $taken]
    set ::spare_row_height [expr {[$box yMax] - [$box yMin]}]
  }
}

# The row segment at height y in which [x, x + span] is free, or {}.
proc free_segment {y x span} {
  if {![dict exists $::spare_rows $y]} {
    return {}
  }
  foreach segment [dict get $::spare_rows $y] {
    lassign $segment row lo hi taken
    if {$x < $lo || $x + $span > $hi} continue
    foreach interval $taken {
      if {$x < [lindex $interval 1] && $x + $span > [lindex $interval 0]} {
        return {}
      }
    }
    return $segment
  }
  return {}
}

# The free place of three rows for a block that brings every kind nearest to
# (x, y), as {reach bottom start}, in database units.
proc free_place {x y span layout} {
  set height $::spare_row_height
  set best {}
  set order [lsort -real -index 0 [lmap bottom [dict keys $::spare_rows] {
    list [expr {abs($bottom + 1.5 * $height - $y)}] $bottom}]]
  foreach entry $order {
    lassign $entry dy bottom
    if {$best ne "" && $dy - 1.5 * $height >= [lindex $best 0]} break
    set starts [list [expr {$x - $span / 2}]]
    foreach level {0 1 2} {
      set row_y [expr {$bottom + $level * $height}]
      if {![dict exists $::spare_rows $row_y]} continue
      foreach segment [dict get $::spare_rows $row_y] {
        lassign $segment row lo hi taken
        lappend starts $lo [expr {$hi - $span}]
        foreach interval $taken {
          lappend starts [lindex $interval 1] [expr {[lindex $interval 0] - $span}]
        }
      }
    }
    foreach start $starts {
      set start [expr {int(ceil(double($start) / 54)) * 54}]
      if {abs($start + $span / 2 - $x) - $span >= [lindex [concat $best 1e18] 0]} continue
      set clear 1
      foreach level {0 1 2} {
        if {[free_segment [expr {$bottom + $level * $height}] $start $span] eq ""} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      set distance [cluster_reach $layout $start $bottom $x $y]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $bottom $start]
      }
    }
  }
  if {$best eq ""} {
    error "no free place for a spare cluster near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  return $best
}

# ------------------------------------------------------------------ clusters

# A cluster's first block goes to the free place that brings it nearest to
# (x, y), and its other blocks to the free places nearest to the first.
proc make_cluster {number x y blocks} {
  set block [ord::get_db_block]
  set tie_net [odb::dbNet_create $block spare_${number}_low]
  set index 0
  set reach 0
  foreach spare_block $blocks {
    lassign $spare_block span layout
    lassign [free_place $x $y $span $layout] distance bottom start
    if {$index == 0} {
      set reach $distance
      set x [expr {$start + $span / 2}]
      set y [expr {$bottom + 1.5 * $::spare_row_height}]
    }
    foreach cell $layout {
      make_spare spare_${number}_$index $cell $bottom $start $tie_net
      incr index
    }
    take_span $bottom $start $span
  }
  $tie_net setDoNotTouch 1
  return $reach
}

proc make_spare {name cell bottom start tie_net} {
  set block    [ord::get_db_block]
  set scan_en  [[$block findBTerm scan_en] getNet]
  set core_clk [[$block findBTerm core_clk] getNet]
  lassign $cell master_name level offset width
  set master [[ord::get_db] findMaster $master_name]
  set y [expr {$bottom + $level * $::spare_row_height}]
  set x [expr {$start + $offset}]
  set segment [free_segment $y $x $width]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [[lindex $segment 0] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    switch "[$mterm getIoType] [$mterm getName]" {
      "INPUT CLK" { $iterm connect $core_clk }
      "INPUT SE"  { $iterm connect $scan_en }
      "INPUT SI"  { }
      "OUTPUT L"  { $iterm connect $tie_net }
      default {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          $iterm connect $tie_net
        }
      }
    }
  }
  if {![string match SDF* $master_name]} {
    $inst setDoNotTouch 1
  }
}

# Marks a block's span taken in each of its three rows.
proc take_span {bottom start span} {
  foreach level {0 1 2} {
    set y [expr {$bottom + $level * $::spare_row_height}]
    set segments {}
    foreach segment [dict get $::spare_rows $y] {
      lassign $segment row lo hi taken
      lappend taken [list $start [expr {$start + $span}]]
      lappend segments [list $row $lo $hi $taken]
    }
    dict set ::spare_rows $y $segments
  }
}

# Grid clusters first, then clusters beside the points that macros keep out
# of reach.
proc place_clusters {count columns lines reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set blocks [cluster_blocks $count]
  free_rows

  set clusters 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
      set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      set y [expr {[$core yMin] + ($line + 0.5) * [$core dy] / $lines}]
      make_cluster $clusters $x $y $blocks
      incr clusters
    }
  }

  while {[set gap [spare_gap $reach]] ne ""} {
    lassign $gap x y
    set distance [make_cluster $clusters [expr {$x * $dbu}] [expr {$y * $dbu}] $blocks]
    incr clusters
    if {$distance > $reach * $dbu} {
      error "no spare cluster can reach the point ($x, $y): the best place is [expr {$distance / $dbu}] um away"
    }
  }
  return $clusters
}

proc remove_clusters {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
}

# ------------------------------------------------------------------ placement

set logic_count 0
foreach inst [$block getInsts] {
  if {![$inst isEndCap] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr logic_count
  }
}
set wanted  [expr {$::env(SPARE_SHARE) / 100.0 * $logic_count}]
set kinds   [llength $::env(SPARE_CELLS)]
set core    [$block getCoreArea]
set pitch   [expr {($reach - 2.0) * sqrt(2.0)}]
set columns [expr {int(ceil([$core dx] / $dbu / $pitch))}]
set lines   [expr {int(ceil([$core dy] / $dbu / $pitch))}]

# Once the number of clusters is known, the cells per cluster are set for
# SPARE_SHARE and the clusters are made again.
set count    [expr {max($kinds, round($wanted / ($columns * $lines)))}]
set clusters [place_clusters $count $columns $lines $reach]
set settled  [expr {max($kinds, round($wanted / $clusters))}]
if {$settled != $count} {
  remove_clusters
  set count $settled
  set clusters [place_clusters $count $columns $lines $reach]
}

utl::report "Spares: $clusters clusters of $count cells, [expr {$clusters * $count}] spares for\
  $logic_count instances, worst reach [format %.1f [spare_worst $reach]] um"
