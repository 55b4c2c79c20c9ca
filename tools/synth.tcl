# ============================================================================
# synth.tcl : gatesyn synthesis of ilkley_cip at the slow corner
# ============================================================================
#
# gatesyn tools/synth.tcl OUT_DIR FILE_LIST, with FLOW_HOME, FLOW_ROOT and
# LIBERTY_FILES set as tools.mk sets them. Writes OUT_DIR/ilkley_cip.v, its
# cell counts by unit and the stages that guide eqcheck.

lassign $argv out_dir file_list
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# ------------------------------------------------------------------ libraries

# LIBERTY_FILES holds the slow corner's cells, RVT first and LVT beside them,
# and the SRAM views last, since the first library sets the units.
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef

# DFFHQx4 and the negative-edge flops have no scan twin. Scan flops come in
# after the floorplan, and the x1p/xp sizes crowd the pins.
set_dont_use {DFFHQx4_* DFFLQ* SDF* *x1p*_ASAP7_* *xp*_ASAP7_* DHL* DLL*}

# ------------------------------------------------------------------ design

set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $list
read_rtl -top ilkley_cip {*}$sources

# The four units stay modules so that cells and paths can be counted by unit.
set_keep_hierarchy coef_rx itx pred regs

# Registers pair by name with the RTL and keep their polarity, so that the
# equivalence check and the scan swap see every register of the text.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------ constraints

# Functional timing: the scan enable's buffer tree is left to layout.
set ::env(SDC_MODE) func
set ::env(SDC_PORT_CLOCK) virtual
read_sdc -read_dir /opt/signoff $::env(FLOW_ROOT)/flow/constraints/ilkley_cip.sdc

# gatesyn keeps no margin of its own, and placement added 100 to 150 ps of
# wire to paths that it read as met. It aims 5% beyond the layout's derate.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# ------------------------------------------------------------------ build

file mkdir $out_dir
synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/ilkley_cip.v
write_register_record $out_dir/registers.tsv

# ------------------------------------------------------------------ cells by unit

# Each unit is one kept module, so its module's count is the unit's count;
# the top module of the netlist names the module of each unit.
set netlist [open $out_dir/ilkley_cip.v]
set text [read $netlist]
close $netlist
set top_text [string range $text [string first "\nmodule ilkley_cip(" $text] end]
set usage [open $out_dir/cells_by_module.txt]
set module ""
set counts {}
foreach line [split [read $usage] \n] {
  if {[regexp {^=== (.+) ===} $line -> module]} continue
  if {[regexp {^\s+(\d+)\s+([\d.]+) cells$} $line -> cells area]} {
    dict set counts $module [list $cells $area]
  }
  if {[regexp {of which used for sequential elements: ([\d.]+)} $line -> sequential]} {
    dict lappend counts $module $sequential
  }
}
close $usage

set table [open $out_dir/cells_by_unit.txt w]
puts $table [format "%-12s %-10s %8s %12s %12s" unit module cells "area um2" "flops um2"]
foreach unit {u_coef_rx u_itx u_pred u_regs} {
  regexp "\\n\\s*(\\S+)\\s+$unit\\s*\\(" $top_text -> module
  lassign [dict get $counts $module] cells area sequential
  puts $table [format "%-12s %-10s %8d %12.1f %12.1f" $unit $module $cells $area $sequential]
}
lassign [dict get $counts ilkley_cip] cells area sequential
puts $table [format "%-12s %-10s %8d %12.1f %12.1f" top ilkley_cip $cells $area $sequential]
lassign [dict get $counts "design hierarchy"] cells area
puts $table [format "%-12s %-10s %8d %12.1f" all "" $cells $area]
close $table
