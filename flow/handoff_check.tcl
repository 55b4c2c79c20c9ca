# ============================================================================
# handoff_check.tcl : hand-off views read back
# ============================================================================

# openroad -exit flow/handoff_check.tcl, with HANDOFF_NAME, HANDOFF_DIR,
# TECH_LEF and HANDOFF_WORK, which holds the flat figures and the model
# constraints of the timing sessions. Each line reads pass or FAIL, and any
# FAIL ends it with exit code 1.

set prefix  $::env(HANDOFF_NAME)
set out_dir $::env(HANDOFF_DIR)
set work    $::env(HANDOFF_WORK)
set corners {SS TT FF}
set misses  0

proc result {item pass figure} {
  global misses
  if {!$pass} {
    incr misses
  }
  puts [format "%-16s %-4s %s" $item [expr {$pass ? "pass" : "FAIL"}] $figure]
}

# ------------------------------------------------------------------ views

set views [list $prefix.gds $prefix.lef $prefix.v ${prefix}_nofill.v $prefix.pins ${prefix}_func.sdc ${prefix}_shift.sdc]
foreach corner $corners {
  lappend views ${prefix}_$corner.lib ${prefix}_$corner.spef
}
foreach view $views {
  set path [file join $out_dir $view]
  set size [expr {[file exists $path] ? [file size $path] : -1}]
  result view [expr {$size > 0}] [format "%-22s %s" $view [expr {$size < 0 ? "missing" : "$size bytes"}]]
}
if {$misses} {
  exit 1
}

# ------------------------------------------------------------------ pin order

set ports  [dict create]
set supply [dict create]
set die    {}
set source [open $out_dir/$prefix.pins]
while {[gets $source line] >= 0} {
  if {[regexp {^# die (\S+) (\S+) (\S+) (\S+) um} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  }
  if {[string match #* $line] || ![llength $line]} {
    continue
  }
  lassign $line edge layer x y name
  if {$edge eq "core"} {
    dict lappend supply $name [list $layer $x $y]
  } else {
    dict set ports $name [list $layer $x $y]
  }
}
close $source
result pin-order [expr {[dict size $ports] > 0 && [dict size $supply] > 0 && [llength $die] == 4}] \
  "[dict size $ports] signal ports, supplies [dict keys $supply]"

# ------------------------------------------------------------------ abstract

read_lef $::env(TECH_LEF)
read_lef $out_dir/$prefix.lef
set master [[ord::get_db] findMaster ilkley_cip]
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]

set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
lassign $die x0 y0 x1 y1
result lef-size [expr {abs($width - ($x1 - $x0)) < 0.002 && abs($height - ($y1 - $y0)) < 0.002}] \
  [format "%.3f x %.3f um, die %.3f x %.3f um" $width $height [expr {$x1 - $x0}] [expr {$y1 - $y0}]]

set moved {}
set found 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] \
        [expr {($x0 + ([$box xMin] + [$box xMax]) / 2.0 / $dbu)}] \
        [expr {($y0 + ([$box yMin] + [$box yMax]) / 2.0 / $dbu)}]]
    }
  }
  if {[dict exists $supply $name]} {
    incr found
    set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
    if {[llength $boxes] != [llength [dict get $supply $name]] || $layers ne [lsort -unique [lmap shape [dict get $supply $name] {lindex $shape 0}]]} {
      lappend moved $name
    }
    continue
  }
  if {![dict exists $ports $name] || [llength $boxes] != 1} {
    lappend moved $name
    continue
  }
  incr found
  lassign [lindex $boxes 0] layer x y
  lassign [dict get $ports $name] want_layer want_x want_y
  if {$layer ne $want_layer || abs($x - $want_x) > 0.002 || abs($y - $want_y) > 0.002} {
    lappend moved $name
  }
}
set wanted [expr {[dict size $ports] + [dict size $supply]}]
result lef-pins [expr {$found == $wanted && ![llength $moved]}] \
  "[llength [$master getMTerms]] pins, $found of $wanted where the pin order has them[expr {[llength $moved] ? ", differing: [lrange $moved 0 4]" : ""}]"

# ------------------------------------------------------------------ timing models

# value of a one- or two-axis table at a clock transition and a load
proc table_value {table transition load} {
  set axes {}
  foreach index {1 2} {
    if {[dict exists $table variable_$index]} {
      set value [expr {[string match *capacitance [dict get $table variable_$index]] ? $load : $transition}]
      lappend axes [list [dict get $table index_$index] $value]
    }
  }
  set rows [dict get $table values]
  if {[llength $axes] == 1} {
    set rows [list $rows]
    set axes [list [list 0 0] [lindex $axes 0]]
  }
  lassign [lindex $axes 0] first_axis first_value
  lassign [lindex $axes 1] second_axis second_value
  set across {}
  foreach row $rows {
    lappend across [interpolate $second_axis $row $second_value]
  }
  return [interpolate $first_axis $across $first_value]
}

proc interpolate {axis values at} {
  if {[llength $axis] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $axis] - 2}]
  set i 0
  while {$i < $last && $at > [lindex $axis $i+1]} {
    incr i
  }
  set a0 [lindex $axis $i]
  set a1 [lindex $axis $i+1]
  set v0 [lindex $values $i]
  set v1 [lindex $values $i+1]
  expr {$v0 + ($v1 - $v0) * ($at - $a0) / ($a1 - $a0)}
}

# Clock-to-output of every output from the rising_edge groups of a .lib's
# text, at a clock transition of 0 and the given external load, to which
# each output's own capacitance (the block's wire to the pin) is added. The
# late figures come from groups without an sdf_cond, the early ones from
# groups with it. Returns {port {clock CLOCK late {RISE FALL} early {RISE FALL}}}.
proc clock_to_output {path load} {
  set templates [dict create]
  set figures   [dict create]
  set depth     0
  set pin       ""
  set output    0
  set group     ""
  set table     ""
  set source [open $path]
  while {[gets $source line] >= 0} {
    if {[regexp {lu_table_template\((\w+)\)} $line -> name]} {
      set template [dict create]
      set table_depth $depth
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set output 0
    } elseif {[regexp {direction : output;} $line] && $pin ne ""} {
      set output 1
      set pin_load 0.0
    } elseif {$output && $group eq "" && [regexp {^\s*capacitance : ([0-9.]+);} $line -> pin_load]} {
    } elseif {[regexp {timing\(\) \{} $line]} {
      set group [dict create side late clock "" type "" tables {}]
      set group_depth $depth
    } elseif {$group ne "" && [regexp {related_pin : "(\w+)";} $line -> clock]} {
      dict set group clock $clock
    } elseif {$group ne "" && [regexp {timing_type : (\w+);} $line -> type]} {
      dict set group type $type
    } elseif {$group ne "" && [regexp {sdf_cond} $line]} {
      dict set group side early
    } elseif {$group ne "" && [regexp {cell_(?:rise|fall)\((\w+)\)} $line -> name]} {
      set table [expr {[dict exists $templates $name] ? [dict get $templates $name] : {}}]
      set rows {}
    }

    if {[info exists template] && [regexp {(variable_[12]) : (\w+);} $line -> key variable]} {
      dict set template $key $variable
    }
    if {[regexp {(index_[12])\("([^"]*)"\)} $line -> key axis]} {
      if {$table ne ""} {
        dict set table $key [split $axis ,]
      } elseif {[info exists template]} {
        dict set template $key [split $axis ,]
      }
    }
    if {$table ne "" && ![regexp {index_[12]} $line]} {
      foreach row [regexp -all -inline {"[^"]*"} [regsub {^.*values\(} $line ""]] {
        lappend rows [regexp -all -inline -- {-?[0-9.]+(?:e-?[0-9]+)?} $row]
      }
    }

    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]

    if {[info exists template] && $depth == $table_depth} {
      dict set templates $name $template
      unset template
    }
    if {$table ne "" && $depth == $group_depth + 1} {
      if {![dict exists $table variable_1]} {
        dict set table variable_1 total_output_net_capacitance
      }
      dict set table values [expr {[dict exists $table variable_2] ? $rows : [lindex $rows 0]}]
      dict lappend group tables $table
      set table ""
    }
    if {$group ne "" && $depth == $group_depth} {
      if {$output && [dict get $group type] eq "rising_edge"} {
        set values [lmap model [dict get $group tables] {table_value $model 0.0 [expr {$load + $pin_load}]}]
        dict set figures $pin clock [dict get $group clock]
        dict set figures $pin [dict get $group side] $values
      }
      set group ""
    }
  }
  close $source
  return $figures
}

# flat figures of one corner: {port {late {RISE FALL} early {RISE FALL}}},
# with the libraries that its session had read
proc flat_figures {path} {
  set figures [dict create load 5.0 ports {} libraries {}]
  set source [open $path]
  while {[gets $source line] >= 0} {
    if {[regexp {^# load ([0-9.]+)} $line -> load]} {
      dict set figures load $load
    } elseif {[regexp {^# library (\S+)} $line -> library]} {
      dict lappend figures libraries $library
    } elseif {[regexp {^# mean arrival (\w+) ([0-9.-]+)} $line -> clock mean]} {
      dict set figures mean $clock $mean
    } elseif {![string match #* $line]} {
      lassign $line port late_rise late_fall early_rise early_fall
      dict set figures ports $port [dict create late [list $late_rise $late_fall] early [list $early_rise $early_fall]]
    }
  }
  close $source
  return $figures
}

# The model may differ from flat timing by this much either way. An
# optimistic model hides a miss at the top, and a pessimistic one shows the
# top a miss that the block does not have.
set tolerance 40.0
set models    [dict create]
set table     [open $work/model_against_flat.txt w]
puts $table "# corner port side edge flat model model-flat (ps), late side model later is positive, early side model earlier is positive"
foreach corner $corners {
  set library ${prefix}_$corner
  read_liberty $out_dir/$library.lib
  set names [lmap pin [get_lib_pins $library/ilkley_cip/*] {get_property $pin name}]
  set bits  [lsearch -all -inline -glob $names {*\[*}]
  foreach name $names {
    if {![string match {*\[*} $name] && [lsearch -glob $names "$name\\\[*"] < 0} {
      lappend bits $name
    }
  }
  result lib-pins-$corner [expr {[lsort $bits] eq [lsort [dict keys $ports]]}] \
    "[llength $bits] signal pins in $library against [dict size $ports] in the pin order"

  # The model's session must have read this corner's libraries alone (the
  # SRAMs have one view), and its constraints must name no driving cell.
  set flat  [flat_figures $work/flat_$corner.txt]
  set others [lmap read [dict get $flat libraries] {
    if {[string match fakeram_* $read] || [string match *_${corner}_* $read]} continue
    set read
  }]
  result session-$corner [expr {[llength [dict get $flat libraries]] > 0 && ![llength $others]}] \
    "[llength [dict get $flat libraries]] libraries read[expr {[llength $others] ? ", not of $corner: [lrange $others 0 3]" : ""}]"
  set drivers 0
  set source [open $work/model_func_$corner.sdc]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr drivers
    }
  }
  close $source
  result model-sdc-$corner [expr {$drivers == 0}] "$drivers set_driving_cell lines in model_func_$corner.sdc"

  set model [clock_to_output $out_dir/$library.lib [dict get $flat load]]
  dict set models $corner $model
  dict for {clock mean} [dict get $flat mean] {
    puts [format "mean-arrival     %-2s %-10s %7.1f ps" $corner $clock $mean]
  }

  set outside {}
  set gaps    {}
  dict for {port sides} [dict get $flat ports] {
    foreach side {late early} {
      foreach flat_value [dict get $sides $side] edge {rise fall} index {0 1} {
        if {$flat_value eq "none"} {
          continue
        }
        if {![dict exists $model $port $side]} {
          lappend outside "$port $side $edge no arc"
          continue
        }
        set model_value [lindex [dict get $model $port $side] $index]
        set gap [expr {($model_value - $flat_value) * ($side eq "late" ? 1 : -1)}]
        puts $table [format "%-2s %-24s %-5s %-4s %7.1f %7.1f %+7.1f" $corner $port $side $edge $flat_value $model_value $gap]
        lappend gaps $gap
        if {abs($gap) > $tolerance} {
          lappend outside [format "%s %s %s %+.1f" $port $side $edge $gap]
        }
      }
    }
  }
  set gaps [lsort -real $gaps]
  result model-$corner [expr {[llength $gaps] && ![llength $outside]}] \
    [format "model against flat timing %+.1f to %+.1f ps in %d figures, limit %.0f ps either way" \
      [lindex $gaps 0] [lindex $gaps end] [llength $gaps] $tolerance]
  if {[llength $outside]} {
    puts [format "model-miss       %-2s %d figures: %s" $corner [llength $outside] [join [lrange $outside 0 5] ", "]]
  }
}

close $table

# Worst late and least early clock-to-output per clock, then the corners'
# order.
set summary [dict create]
foreach corner $corners {
  dict for {port entry} [dict get $models $corner] {
    set clock [dict get $entry clock]
    foreach side {late early} pick {max min} {
      if {![dict exists $entry $side]} {
        continue
      }
      set value [tcl::mathfunc::$pick {*}[dict get $entry $side]]
      if {![dict exists $summary $corner $clock $side]} {
        dict set summary $corner $clock $side $value
      } else {
        dict set summary $corner $clock $side [tcl::mathfunc::$pick [dict get $summary $corner $clock $side] $value]
      }
    }
  }
}
foreach clock {core_clk fabric_clk} {
  foreach side {late early} {
    set values [lmap corner $corners {
      expr {[dict exists $summary $corner $clock $side] ? [dict get $summary $corner $clock $side] : "none"}
    }]
    lassign $values slow typical fast
    set pass [expr {"none" ni $values && $fast < $typical && $typical < $slow}]
    result c2q-$clock-$side $pass [format "SS %s, TT %s, FF %s ps" \
      {*}[lmap value $values {expr {$value eq "none" ? $value : [format %.1f $value]}}]]
  }
}

puts [expr {$misses ? "HANDOFF CHECK FAIL ($misses)" : "HANDOFF CHECK PASS"}]
exit [expr {$misses ? 1 : 0}]
