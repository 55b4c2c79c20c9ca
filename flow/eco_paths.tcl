# ============================================================================
# eco_paths.tcl : slack and spare reach of the B0 change paths
# ============================================================================

# Reads ECO_PATHS_DB with ECO_PATHS_SPEF at ECO_PATHS_CORNER (SS or FF),
# functional constraints, and appends to ECO_PATHS_REPORT.

set corner $::env(ECO_PATHS_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(ECO_PATHS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
# the layout's own extraction where no SPEF was written
if {[file exists $::env(ECO_PATHS_SPEF)]} {
  read_spef $::env(ECO_PATHS_SPEF)
} else {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(CONSTRAINTS_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(ECO_PATHS_REPORT) a]
puts $out "\n# [file tail $::env(ECO_PATHS_DB)], corner $corner, functional mode, slack in ps"

# ------------------------------------------------------------------ path groups

# Each row: change, label, -from cells, -to cells (either may be empty).
# Scan shift paths (SI) are left out: the change is functional.
set rows {
  change1 "round robin state to all"     {u_coef_rx/u_itx_arb.last_grant*} {}
  change1 "all to grant registers"       {}                                {u_coef_rx/u_itx_arb.last_grant* u_coef_rx/u_itx_arb.current* u_coef_rx/u_itx_arb.phase* u_coef_rx/u_itx_arb.group* u_coef_rx/u_itx_arb.streaming* u_coef_rx/u_itx_arb.job_valid*}
  change1 "all to job register"          {}                                {u_coef_rx/u_itx_arb.job_data* u_coef_rx/u_itx_arb.job_header*}
  change1 "stall flags to all"           {u_coef_rx/u_seq_dep.stall*}      {}
  change2 "all to STATUS flops"          {}                                {u_regs/u_file.status*}
  change2 "STATUS flops to all"          {u_regs/u_file.status*}           {}
  change2 "received header to all"       {u_coef_rx/u_decode.last_header*} {}
}

# The cells that each change is built around: its registers, and the
# gates between them on the rows' worst paths.
set anchors {
  change1 {u_coef_rx/u_itx_arb.last_grant* u_coef_rx/u_itx_arb.current* u_coef_rx/u_itx_arb.phase*
           u_coef_rx/u_itx_arb.group* u_coef_rx/u_itx_arb.streaming* u_coef_rx/u_seq_dep.stall*}
  change2 {u_regs/u_file.status*}
}

# header sizes (bits 2 to 7) and the CU's sizes and tree (32 to 39)
foreach bit {2 3 4 5 6 7 32 33 34 35 36 37 38 39} {
  dict lappend anchors change2 "u_coef_rx/u_decode.last_header\[$bit\]*"
}

set touched {}
foreach {change cells} $anchors {
  foreach inst [get_cells $cells] {
    set db_inst [sta::sta_to_db_inst $inst]
    dict set touched $change [$db_inst getName] $db_inst
  }
}

foreach {change label from to} $rows {
  set arguments {}
  if {$from ne ""} { lappend arguments -from [get_cells $from] }
  if {$to ne ""}   { lappend arguments -to [get_pins -of_objects [get_cells $to] -filter "direction == input"] }

  set figures {}
  foreach side {max min} {
    set worst ""
    foreach path_end [find_timing_paths {*}$arguments -path_delay $side -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
      if {[string match */SI [get_full_name [$path_end pin]]]} continue
      set worst $path_end
      break
    }
    if {$worst eq ""} {
      lappend figures none ""
      continue
    }
    # data path only: the pins after the launching register's clock pin
    set pins {}
    foreach pin [lreverse [[$worst path] pins]] {
      if {[get_property $pin is_register_clock]} {
        set pins {}
      } else {
        lappend pins $pin
      }
    }
    set pins [lreverse $pins]
    lappend figures [format %.1f [sta::time_sta_ui [$worst slack]]] \
      "[get_full_name [lindex $pins end]] -> [get_full_name [$worst pin]]"

    # gates on a worst path whose both ends are the change's registers
    set ends [list [get_full_name [[lindex $pins 0] instance]] [get_full_name [[lindex $pins end] instance]]]
    if {[dict exists $touched $change [lindex $ends 0]] && [dict exists $touched $change [lindex $ends 1]]} {
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        dict set touched $change [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  lassign $figures setup setup_end hold hold_end
  puts $out [format "%-8s %-30s setup %8s  hold %8s" $change $label $setup $hold]
  puts $out [format "%-8s %-30s   setup %s" "" "" $setup_end]
  puts $out [format "%-8s %-30s   hold  %s" "" "" $hold_end]
}

# ------------------------------------------------------------------ spare reach

if {$corner ne "SS"} {
  close $out
  exit
}

# spare scan flops by chain, from the stitching's list
set chain_of {}
set chain_file [open $::env(ECO_PATHS_CHAINS)]
set chain -1
foreach line [split [read $chain_file] \n] {
  if {[regexp {^(\d+) } $line -> number]} {
    set chain $number
  } elseif {[regexp {^\s+(spare_\S+)} $line -> name]} {
    dict set chain_of $name $chain
  }
}
close $chain_file

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# where each group of registers lies
foreach {change cells} $anchors {
  foreach pattern $cells {
    set points [lmap inst [get_cells $pattern] {centre [sta::sta_to_db_inst $inst]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    puts $out [format "%-8s %-44s %3d at x %6.1f to %6.1f, y %6.1f to %6.1f um" $change $pattern [llength $points] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
}

# spares still free: every signal input on the cluster's tie net
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ni $::env(SPARE_CELLS)} continue
  set free 1
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] in {CLK SE SI}} continue
    if {[$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]]} {
      set free 0
    }
  }
  if {$free} {
    lappend spares $inst
  }
}

foreach change [dict keys $touched] {
  set cells [dict values [dict get $touched $change]]
  set points [lmap inst $cells {centre $inst}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  puts $out [format "\n%s: %d cells (registers and gates between them), spread over x %.1f to %.1f, y %.1f to %.1f um" $change [llength $cells] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]

  # nearest distance from each spare to any touched cell
  set counts {}
  set flops {}
  set clusters {}
  foreach spare $spares {
    lassign [centre $spare] sx sy
    set nearest 1e9
    foreach point $points {
      set nearest [expr {min($nearest, hypot([lindex $point 0] - $sx, [lindex $point 1] - $sy))}]
    }
    set kind [[$spare getMaster] getName]
    if {$nearest <= 20} {
      dict set clusters [lindex [split [$spare getName] _] 1] 1
    }
    foreach reach {20 40 60} {
      if {$nearest <= $reach} {
        dict incr counts "$kind $reach"
      }
    }
    if {[string match SDF* $kind] && $nearest <= 20} {
      set clock [[$spare findITerm CLK] getNet]
      set leaf [expr {$clock eq "NULL" ? "none" : [$clock getName]}]
      set chain [expr {[dict exists $chain_of [$spare getName]] ? [dict get $chain_of [$spare getName]] : "none"}]
      lappend flops [format "  %-14s %5.1f um  clock net %s  chain %s" [$spare getName] $nearest $leaf $chain]
    }
  }
  puts $out [format "  %-22s %6s %6s %6s" "free spares" "20 um" "40 um" "60 um"]
  foreach kind $::env(SPARE_CELLS) {
    set line [format "  %-22s" $kind]
    foreach reach {20 40 60} {
      set count [expr {[dict exists $counts "$kind $reach"] ? [dict get $counts "$kind $reach"] : 0}]
      append line [format " %6d" $count]
    }
    puts $out $line
  }
  puts $out "  clusters within 20 um: [lsort -integer [dict keys $clusters]]"
  puts $out "  spare flops within 20 um:"
  foreach line $flops {
    puts $out $line
  }
}
close $out
