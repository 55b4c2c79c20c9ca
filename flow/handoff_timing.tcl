# ============================================================================
# handoff_timing.tcl : parasitics and timing model at one corner
# ============================================================================

# HANDOFF_CORNER is SS, TT or FF, and only that corner's libraries are read,
# because with several corners loaded the timing model takes the slow
# corner's clock-to-output at every corner.
set corner    $::env(HANDOFF_CORNER)
set name      $::env(HANDOFF_NAME)
set out_dir   $::env(HANDOFF_DIR)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# ------------------------------------------------------------------ extraction

# The kit's extraction rules hold one model, which serves every corner.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/${name}_$corner.spef
read_spef $out_dir/${name}_$corner.spef

# ------------------------------------------------------------------ constraints

# Functional mode after the tree, without any driving cell: the model
# would otherwise count that cell's delay into every arc, the clock's too,
# and the top adds its own drivers. Loads given as numbers stay, since the
# output tables are written against load.
set source [open $::env(CONSTRAINTS_SDC)]
set text   [read $source]
close $source

set kept    {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]
      || ([regexp {^\s*set_load\M} $line] && [regexp {load_of|get_lib_} $line])} {
    incr dropped
    continue
  }
  lappend kept $line
}
puts "model constraints: $dropped lines naming a driving cell or a library load left out"

set model_sdc $::env(HANDOFF_WORK)/model_func_$corner.sdc
file mkdir [file dirname $model_sdc]
set sink [open $model_sdc w]
puts $sink [join $kept \n]
close $sink

set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $model_sdc

# An output that hangs on a net inside another output's path (scan_out[7]
# on the output of chroma_cb_data[18]'s register, where that flop ends chain
# 7) is loaded in the other output's late arcs to the design's capacitance
# limit less the net's own. Without a limit the writer takes the driver's
# library limit instead (46 fF on a scan flop). The limit is written into the
# model as every output's max_capacitance, and 15 fF holds the largest
# planned load (10 fF on chroma_*) with the output's own wire.
set output_limit 15.0
set_max_capacitance $output_limit [current_design]

# ------------------------------------------------------------------ model

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${name}_$corner -cell_name ilkley_cip $out_dir/${name}_$corner.lib

# ------------------------------------------------------------------ flat figures

# Clock-to-output of every output by flat timing, from the registers at
# 5 fF, against which the read-back check judges the model.
set load 5.0
set_load $load [all_outputs]
set registers [all_registers -clock_pins]

set sink [open $::env(HANDOFF_WORK)/flat_$corner.txt w]
puts $sink "# load $load fF, late rise, late fall, early rise, early fall in ps"
puts $sink "# output limit $output_limit fF"
foreach library [get_libs *] {
  puts $sink "# library [get_name $library]"
}
foreach clock {core_clk fabric_clk} {
  puts $sink [format "# mean arrival %s %.1f" $clock [mean_clock_arrival $clock]]
}
foreach port [all_outputs] {
  set figures {}
  foreach side {max min} {
    foreach edge {rise fall} {
      set path [lindex [find_timing_paths -from $registers -${edge}_to $port -path_delay $side] 0]
      lappend figures [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path data_arrival_time]]]}]
    }
  }
  puts $sink "[get_full_name $port] $figures"
}
close $sink
