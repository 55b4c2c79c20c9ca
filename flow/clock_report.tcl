# ============================================================================
# clock_report.tcl : core clock tree insertion, skew and slew
# ============================================================================

# Reads CLOCK_DB, or CLOCK_DEF with the flow's TECH_LEF, SC_LEF and
# ADDITIONAL_LEFS, and the extracted CLOCK_SPEF (placement estimates stand in
# without it). Each corner's Liberty comes from CLOCK_LIBS_SS, _TT and _FF, or
# else from the flow's WC_, TC_ and BC_NLDM_LIB_FILES with ADDITIONAL_LIBS.
# CLOCK_REPORT names the report file.
#
# Each mode and corner is measured in a session of its own, started from
# this one, because a design holds one set of constraints and one corner at
# a time here. The first session gathers the results and exits 1 on a miss.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set clock_name [setting CLOCK_NAME core_clk]
set corners    {SS TT FF}

# ============================================================================
# One scene
# ============================================================================

proc corner_libraries {corner} {
  set own [setting CLOCK_LIBS_$corner ""]
  if {$own ne ""} {
    return $own
  }
  set flow_name [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
  set cells [setting $flow_name ""]
  if {$cells eq ""} {
    error "no Liberty for corner $corner: set CLOCK_LIBS_$corner or $flow_name"
  }
  return [concat $cells [setting ADDITIONAL_LIBS ""]]
}

proc load_design {} {
  if {[setting CLOCK_DB ""] ne ""} {
    read_db $::env(CLOCK_DB)
    return
  }
  foreach lef [concat [setting TECH_LEF ""] [setting SC_LEF ""] [setting ADDITIONAL_LEFS ""]] {
    read_lef $lef
  }
  read_def $::env(CLOCK_DEF)
}

# The cells that carry the clock on: buffers, inverters and the clock gates
# named by CLOCK_GATE_CELLS.
proc passes_clock {instance} {
  set cell [get_lib_cells -of_objects $instance]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return 1
  }
  foreach pattern [setting CLOCK_GATE_CELLS {ICG*}] {
    if {[string match $pattern [get_property $cell name]]} {
      return 1
    }
  }
  return 0
}

# SRAM views declare a memory, which marks them where the library sets no
# macro attribute.
proc is_macro {instance} {
  set cell [get_lib_cells -of_objects $instance]
  expr {[get_property $instance is_macro] || [get_property $cell is_memory]}
}

# Walks the tree from the clock's source ports. Returns a dict of pin lists:
# tree (the input and output pins of the tree's cells), registers, macros
# and other (loads that are none of these).
proc clock_tree {clock} {
  set found [dict create tree {} registers {} macros {} other {} cells {}]
  set nets {}
  foreach source [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    lappend nets [get_nets [[$bterm getNet] getName]]
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set instance [get_cells -of_objects $pin]
      if {[is_macro $instance]} {
        dict lappend found macros $pin
      } elseif {[get_property $pin is_register_clock]} {
        dict lappend found registers $pin
      } elseif {[passes_clock $instance]} {
        dict lappend found tree $pin
        dict lappend found cells $instance
        foreach out [get_pins -of_objects $instance -filter "direction == output"] {
          dict lappend found tree $out
          set out_net [get_nets -of_objects $out]

          # The tree builder's dummy loads drive nothing.
          if {$out_net ne "NULL"} {
            lappend nets $out_net
          }
        }
      } else {
        dict lappend found other $pin
      }
    }
  }
  return $found
}

proc statistics {values} {
  if {![llength $values]} {
    return [dict create count 0 min 0 mean 0 max 0]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [dict create count [llength $values] min [lindex $sorted 0] mean $mean max [lindex $sorted end]]
}

# Registers that start or end a path at a port, under the mode's case
# analysis. Paths bounded by set_max_delay alone (the resets) are not port
# paths, and registers on other clocks are left out.
proc port_registers {registers} {
  set wanted {}
  foreach pin $registers {
    dict set wanted [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set found {}
  set inputs [all_inputs -no_clocks]
  set ends [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $ends {
    if {[$path_end is_path_delay]} continue
    set name [get_full_name [get_cells -of_objects [$path_end pin]]]
    if {[dict exists $wanted $name]} {
      dict set found $name [dict get $wanted $name]
    }
  }
  set ends [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $ends {
    if {[$path_end is_path_delay]} continue
    set start [lindex [[$path_end path] pins] end]
    set name [get_full_name [get_cells -of_objects $start]]
    if {[dict exists $wanted $name]} {
      dict set found $name [dict get $wanted $name]
    }
  }
  return [dict values $found]
}

proc measure_scene {mode corner result_file} {
  global clock_name

  load_design
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }

  # Clock-path slew limits are taken as the constraints set them.
  set ::clock_slew_limits {}
  rename set_max_transition clock_report_set_max_transition
  proc set_max_transition {args} {
    if {"-clock_path" in $args} {
      set plain [lsearch -all -inline -not -regexp $args {^-}]
      set value [lindex $plain 0]
      foreach clock [get_clocks -quiet [lrange $plain 1 end]] {
        dict set ::clock_slew_limits [get_full_name $clock] $value
      }
    }
    uplevel 1 [list clock_report_set_max_transition {*}$args]
  }
  set ::env(SDC_MODE) $mode
  set ::clock_tree_built 1
  read_sdc [setting SDC_FILE [file join [file dirname [info script]] constraints ilkley_cip.sdc]]
  rename set_max_transition {}
  rename clock_report_set_max_transition set_max_transition
  set_propagated_clock [all_clocks]

  # The targets describe the tree itself, so the constraints' derates,
  # which model variation on timing paths, are taken off for this report.
  unset_timing_derate

  set estimated 0
  if {[setting CLOCK_SPEF ""] ne ""} {
    read_spef $::env(CLOCK_SPEF)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set estimated 1
  }

  # Pin properties need the timing graph, which a first report builds.
  with_output_to_variable ignored {
    report_worst_slack -max
  }

  set clock [get_clocks $clock_name]
  set tree [clock_tree $clock]

  # arrivals of the rising edge, in ps (the kit's time unit)
  set arrivals {}
  foreach pin [dict get $tree registers] {
    dict set arrivals $pin [get_property $pin arrival_max_rise]
  }
  set register_arrival [statistics [dict values $arrivals]]
  set macro_arrival [statistics [lmap pin [dict get $tree macros] {get_property $pin arrival_max_rise}]]

  set mean [dict get $register_arrival mean]
  set port_spread 0.0
  set port_worst ""
  set port_pins [port_registers [dict get $tree registers]]
  foreach pin $port_pins {
    set offset [expr {[dict get $arrivals $pin] - $mean}]
    if {abs($offset) > abs($port_spread)} {
      set port_spread $offset
      set port_worst [get_full_name $pin]
    }
  }

  set limit [expr {[dict exists $::clock_slew_limits $clock_name] ? [dict get $::clock_slew_limits $clock_name] : ""}]
  set slew_worst 0.0
  set slew_pin ""
  set slew_over {}
  foreach kind {tree registers macros} {
    foreach pin [dict get $tree $kind] {
      set slew [get_property $pin slew_max]
      if {$slew > $slew_worst} {
        set slew_worst $slew
        set slew_pin [get_full_name $pin]
      }
      if {$limit ne "" && $slew > $limit} {
        lappend slew_over [list [get_full_name $pin] $slew]
      }
    }
  }

  set result [dict create mode $mode corner $corner estimated $estimated \
    registers $register_arrival macros $macro_arrival \
    tree_cells [llength [lsort -unique [lmap cell [dict get $tree cells] {get_full_name $cell}]]] \
    other_count [llength [dict get $tree other]] \
    other [lmap pin [lrange [dict get $tree other] 0 9] {get_full_name $pin}] \
    port_count [llength $port_pins] port_spread $port_spread port_worst $port_worst \
    slew_limit $limit slew_worst $slew_worst slew_pin $slew_pin \
    slew_over [lrange [lsort -real -decreasing -index 1 $slew_over] 0 9] slew_over_count [llength $slew_over]]
  set out [open $result_file w]
  puts $out $result
  close $out
}

# ============================================================================
# All scenes
# ============================================================================

proc measure_all {} {
  global clock_name corners

  # The specification's targets. Insertion and skew are judged at SS, port
  # registers and clock slew in every scene. The mean insertion may lie 25 ps
  # either side of its target, the margin that port registers keep around
  # the mean.
  set modes        [setting CLOCK_MODES {func shift}]
  set insertion    [setting CLOCK_INSERTION_PS 350]
  set tolerance    [setting CLOCK_INSERTION_TOLERANCE_PS 25]
  set skew_target  [setting CLOCK_SKEW_PS 80]
  set port_target  [setting CLOCK_PORT_SPREAD_PS 25]
  set work_dir     [setting CLOCK_WORK_DIR [file join [pwd] clock_report]]
  file mkdir $work_dir

  set results {}
  set misses {}
  foreach mode $modes {
    foreach corner $corners {
      set scene "$mode $corner"
      set ::env(CLOCK_SCENE) $scene
      set ::env(CLOCK_RESULT) [file join $work_dir ${mode}_$corner.dict]
      set log [file join $work_dir ${mode}_$corner.log]
      file delete $::env(CLOCK_RESULT)
      if {[catch {exec [info nameofexecutable] -exit [info script] >& $log}] || ![file exists $::env(CLOCK_RESULT)]} {
        lappend misses "$scene: the measurement did not finish, see $log"
        continue
      }
      set file [open $::env(CLOCK_RESULT)]
      dict set results $scene [read $file]
      close $file
    }
  }
  unset ::env(CLOCK_SCENE)

  # ------------------------------------------------------------------ report

  set lines {}
  lappend lines "Clock tree of $clock_name (ps; rising edge; no derates)"
  lappend lines ""
  lappend lines [format "%-6s %-3s %6s %7s %7s %7s %6s   %5s %7s %7s   %5s %7s   %7s %7s" \
    mode cnr regs min mean max skew srams min max ports spread slew limit]
  dict for {scene result} $results {
    dict with result {
      set skew [expr {[dict get $registers max] - [dict get $registers min]}]
      lappend lines [format "%-6s %-3s %6d %7.1f %7.1f %7.1f %6.1f   %5d %7.1f %7.1f   %5d %+7.1f   %7.1f %7s" \
        $mode $corner [dict get $registers count] [dict get $registers min] [dict get $registers mean] \
        [dict get $registers max] $skew [dict get $macros count] [dict get $macros min] [dict get $macros max] \
        $port_count $port_spread $slew_worst [expr {$slew_limit eq "" ? "none" : $slew_limit}]]

      if {$estimated} {
        lappend lines "       $mode $corner: parasitics estimated from placement, not extracted"
      }
      if {$other_count} {
        lappend lines "       $mode $corner: $other_count clock loads on no register or macro, such as [lindex $other 0]"
      }
      if {[dict get $registers count] == 0} {
        lappend misses "$scene: no register found on $clock_name"
        continue
      }
      if {$port_count == 0} {
        lappend misses "$scene: no register found on a port path"
      } elseif {abs($port_spread) > $port_target} {
        lappend misses [format "%s: port register %s lies %+.1f ps from the mean, over the %s ps target" \
          $scene $port_worst $port_spread $port_target]
      }
      if {$corner eq "SS"} {
        set mean [dict get $registers mean]
        if {abs($mean - $insertion) > $tolerance} {
          lappend misses [format "%s: mean insertion delay %.1f ps, target %s +/- %s ps" $scene $mean $insertion $tolerance]
        }
        if {$skew > $skew_target} {
          lappend misses [format "%s: skew %.1f ps over the %s ps target" $scene $skew $skew_target]
        }
      }
      if {$slew_over_count} {
        lappend misses [format "%s: %d clock pins over the %s ps slew limit, worst %s at %.1f ps" \
          $scene $slew_over_count $slew_limit {*}[lindex $slew_over 0]]
      }
    }
  }
  lappend lines ""
  lappend lines "Targets at SS: mean insertion $insertion +/- $tolerance ps, skew $skew_target ps. In every scene:\
    port registers within $port_target ps of the mean, clock slew under the constraints' limit."
  foreach miss $misses {
    lappend lines "MISS $miss"
  }
  lappend lines [expr {[llength $misses] ? "CLOCK REPORT FAIL" : "CLOCK REPORT PASS"}]

  set text [join $lines \n]
  puts $text
  if {[setting CLOCK_REPORT ""] ne ""} {
    set out [open $::env(CLOCK_REPORT) w]
    puts $out $text
    close $out
  }
  exit [expr {[llength $misses] ? 1 : 0}]
}

if {[info exists ::env(CLOCK_SCENE)]} {
  lassign $::env(CLOCK_SCENE) mode corner
  measure_scene $mode $corner $::env(CLOCK_RESULT)
} else {
  measure_all
}
