# ============================================================================
# pin_order.tcl : pin order of the block from its DEF
# ============================================================================

# tclsh flow/pin_order.tcl DEF OUT

lassign $argv def_file out_file

set units     1000.0
set die       {}
set pins      {}
set in_pins   0
set name      ""
set use       SIGNAL
set shapes    {}

# DEF orientation applied to a shape's offset
proc turn {orient x y} {
  switch -- $orient {
    N  { list $x $y }
    S  { list [expr {-$x}] [expr {-$y}] }
    W  { list [expr {-$y}] $x }
    E  { list $y [expr {-$x}] }
    FN { list [expr {-$x}] $y }
    FS { list $x [expr {-$y}] }
    FW { list $y $x }
    FE { list [expr {-$y}] [expr {-$x}] }
    default { error "unknown orientation $orient" }
  }
}

# ------------------------------------------------------------------ read

set source [open $def_file]
while {[gets $source line] >= 0} {
  if {!$in_pins} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
      set units [expr {double($value)}]
    } elseif {[regexp {^DIEAREA (.*);} $line -> points]} {
      set die [regexp -all -inline -- {-?\d+} $points]
    } elseif {[regexp {^PINS } $line]} {
      set in_pins 1
    }
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set use SIGNAL
    regexp {\+ USE (\w+)} $line -> use
    set shapes {}
  }
  if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    lappend shapes [list $layer $x0 $y0 $x1 $y1]
  }
  if {[regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)} $line -> px py orient]} {
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      lassign [turn $orient [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] dx dy
      lappend pins [list $name $use $layer [expr {($px + $dx) / $units}] [expr {($py + $dy) / $units}]]
    }
    set shapes {}
  }
}
close $source

if {![llength $pins] || [llength $die] < 4} {
  error "no pins or no die area in $def_file"
}

# ------------------------------------------------------------------ edges

# Each edge is walked counter-clockwise from the southwest corner, so the
# north and west edges sort on falling coordinates. Supply shapes lie over
# the core and are sorted from west to east.

set xs {}
set ys {}
foreach {x y} $die {
  lappend xs [expr {$x / $units}]
  lappend ys [expr {$y / $units}]
}
set west  [tcl::mathfunc::min {*}$xs]
set east  [tcl::mathfunc::max {*}$xs]
set south [tcl::mathfunc::min {*}$ys]
set north [tcl::mathfunc::max {*}$ys]

set rows [dict create south {} east {} north {} west {} core {}]
foreach pin $pins {
  lassign $pin name use layer x y
  if {$use in {POWER GROUND}} {
    dict lappend rows core [list $x $name $layer $x $y]
    continue
  }
  set gaps [list [expr {$y - $south}] south [expr {$east - $x}] east [expr {$north - $y}] north [expr {$x - $west}] west]
  set edge [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
  set key  [dict get [dict create south $x east $y north [expr {-$x}] west [expr {-$y}]] $edge]
  dict lappend rows $edge [list $key $name $layer $x $y]
}

# ------------------------------------------------------------------ write

set sink [open $out_file w]
puts $sink "# pin order of [file tail $def_file], counter-clockwise from the southwest corner"
puts $sink [format "# die %.3f %.3f %.3f %.3f um" $west $south $east $north]
puts $sink [format "# %-5s %-5s %9s %9s  %s" edge layer x_um y_um port]
dict for {edge entries} $rows {
  foreach entry [lsort -real -index 0 $entries] {
    lassign $entry key name layer x y
    puts $sink [format "%-7s %-5s %9.3f %9.3f  %s" $edge $layer $x $y $name]
  }
}
close $sink

foreach edge {south east north west core} {
  puts [format "%-6s %4d" $edge [llength [dict get $rows $edge]]]
}
