# ============================================================================
# spare_reach.tcl : distance from core points to the nearest spare set
# ============================================================================

# Spares are the instances named spare_*; each kind of SPARE_CELLS must be
# found within the reach of every point of the core, over macros too. Points
# are sampled every two microns and along the core's edges.

proc spare_buckets {reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buckets {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set kind [[$inst getMaster] getName]
    if {$kind ni $::env(SPARE_CELLS)} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend buckets [list $kind [expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]] [list $x $y]
  }
  return $buckets
}

# The distance from (x, y) to the farthest of the nearest spares of each kind.
proc spare_distance {buckets reach x y} {
  set bx [expr {int(floor($x / $reach))}]
  set by [expr {int(floor($y / $reach))}]
  set worst 0.0
  foreach kind $::env(SPARE_CELLS) {
    set nearest 1e9
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list $kind [expr {$bx + $dx}] [expr {$by + $dy}]]
        if {![dict exists $buckets $key]} continue
        foreach point [dict get $buckets $key] {
          set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
        }
      }
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return $worst
}

proc spare_samples {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set x1 [expr {double([$core xMax]) / $dbu}]
  set y1 [expr {double([$core yMax]) / $dbu}]
  set xs {}
  for {set x $x0} {$x < $x1} {set x [expr {$x + 2.0}]} { lappend xs $x }
  lappend xs $x1
  set ys {}
  for {set y $y0} {$y < $y1} {set y [expr {$y + 2.0}]} { lappend ys $y }
  lappend ys $y1
  list $xs $ys
}

# The first sampled point that no spare set reaches, or an empty list.
proc spare_gap {reach} {
  set buckets [spare_buckets $reach]
  lassign [spare_samples] xs ys
  foreach y $ys {
    foreach x $xs {
      if {[spare_distance $buckets $reach $x $y] > $reach} {
        return [list $x $y]
      }
    }
  }
  return {}
}

# The largest distance from a sampled point to a full spare set.
proc spare_worst {reach} {
  set buckets [spare_buckets $reach]
  lassign [spare_samples] xs ys
  set worst 0.0
  foreach y $ys {
    foreach x $xs {
      set worst [expr {max($worst, [spare_distance $buckets $reach $x $y])}]
    }
  }
  return $worst
}
