# ============================================================================
# report_timing.tcl : placed setup timing by unit, functional mode
# ============================================================================

# Reads the placed database at the slow corner under the functional
# constraints (scan flops, clock gates, derates and uncertainties as signed
# off, ideal clocks before the tree) and reports the worst slack, the total
# negative slack and the worst path of each top-level unit.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
set ::env(SDC_MODE) func
read_sdc $::env(FLOW_ROOT)/flow/constraints/ilkley_cip.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Endpoints go to the instance at the top of their name; ports and the cells
# of the top module itself are listed apart.
set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set pin   [$path_end pin]
  set name  [get_full_name $pin]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {[regexp {^(u_[^/.]+)/} $name -> unit]} {
  } elseif {[string first / $name] < 0} {
    set unit ports
  } else {
    set unit top
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [dict create ends 0 failing 0 tns 0.0 worst 1e9 pin {} end {}]
  }
  dict with units $unit {
    incr ends
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
    if {$slack < $worst} {
      set worst $slack
      set pin $name
      set end $path_end
    }
  }
}

set out [open $::env(REPORT_FILE) w]
puts $out "Placed setup timing, functional mode, slow corner (ps)"
puts $out ""
puts $out [format "%-12s %8s %8s %10s %12s  %s" unit ends failing worst tns "worst endpoint"]
set all_tns 0.0
set all_worst 1e9
foreach unit [lsort [dict keys $units]] {
  dict with units $unit {
    puts $out [format "%-12s %8d %8d %10.1f %12.1f  %s" $unit $ends $failing $worst $tns $pin]
    set all_tns [expr {$all_tns + $tns}]
    set all_worst [expr {min($all_worst, $worst)}]
  }
}
puts $out [format "%-12s %8s %8s %10.1f %12.1f" all "" "" $all_worst $all_tns]
close $out

foreach unit [lsort [dict keys $units]] {
  puts "==== $unit"
  report_checks -path_delay max -to [[dict get $units $unit end] pin] -digits 1 -fields {fanout cap slew}
}
utl::report "Timing: worst slack [format %.1f $all_worst] ps, total negative slack [format %.1f $all_tns] ps"
