# ============================================================================
# ilkley_cip.sdc : timing constraints of Ilkley-CIP by mode
# ============================================================================

# SDC_MODE selects func, shift or layout. The layout flow times the
# functional clocks with scan_en left free, so that repair also sees the
# shift paths, and sign-off holds each mode by case analysis.
set mode func
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {$mode ni {func shift layout}} {
  error "SDC_MODE must be func, shift or layout, not $mode"
}
set shift [expr {$mode eq "shift"}]

# ------------------------------------------------------------------ clocks

set core_period   [expr {$shift ? 10000 : 1000}]
set fabric_period [expr {$shift ? 10000 : 2500}]

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------ test mode

# Functional operation holds both test inputs low.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Shift mode bypasses the reset synchronizers and shifts every chain.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# The layout flow holds only test_mode, since the raw reset behind the
# synchronizer bypass is not bounded for the functional clock.
if {$mode eq "layout"} {
  set_case_analysis 0 [get_ports test_mode]
}

# ------------------------------------------------------------------ drivers, loads

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {chroma_cb_valid chroma_cb_data[*] chroma_cb_x[*] chroma_cb_y[*] chroma_cb_last}]
set_load 10 [get_ports {chroma_cr_valid chroma_cr_data[*] chroma_cr_x[*] chroma_cr_y[*] chroma_cr_last}]

# ------------------------------------------------------------------ derates

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# ------------------------------------------------------------------ port budgets

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# With no tree yet, a budget on the real clock would lose the tree's whole
# estimated depth at every output. Synthesis may time the budgets from
# virtual clocks of the same periods instead (SDC_PORT_CLOCK = virtual),
# which count from the registers' edge, as the budgets do.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {!$tree_built && [info exists ::env(SDC_PORT_CLOCK)] && $::env(SDC_PORT_CLOCK) eq "virtual"} {
  create_clock -name core_ports   -period $core_period
  create_clock -name fabric_ports -period $fabric_period
  set_clock_uncertainty -setup 30 [get_clocks core_ports]
  set_clock_uncertainty -setup 75 [get_clocks fabric_ports]
  set core_outside   [list -clock core_ports]
  set fabric_outside [list -clock fabric_ports]
}

# Shift mode gives every port a fifth of the period.
set core_shift   [expr {0.2 * $core_period}]
set fabric_shift [expr {0.2 * $fabric_period}]

# coefficient link, core_clk
set coef_in  [get_ports {coef_valid coef_header coef_data[*]}]
set coef_out [get_ports {coef_ready}]
set delay [expr {$shift ? $core_shift : 400}]
set_input_delay  {*}$core_outside -max $delay $coef_in
set_input_delay  {*}$core_outside -min 0      $coef_in
set_output_delay {*}$core_outside -max $delay $coef_out
set_output_delay {*}$core_outside -min 0      $coef_out

# luma request, reconstructed luma and luma residual, core_clk
set luma_in  [get_ports {luma_req_ready luma_rec_valid luma_rec_data[*] luma_res_ready}]
set luma_out [get_ports {luma_req_valid luma_req_x[*] luma_req_y[*] luma_req_width[*] luma_req_height[*]
                         luma_rec_ready luma_res_valid luma_res_data[*] luma_res_last}]
set_input_delay  {*}$core_outside -max [expr {$shift ? $core_shift : 380}] $luma_in
set_input_delay  {*}$core_outside -min 0                                   $luma_in
set_output_delay {*}$core_outside -max [expr {$shift ? $core_shift : 400}] $luma_out
set_output_delay {*}$core_outside -min 0                                   $luma_out

# reconstructed chroma, core_clk
set chroma_in  [get_ports {chroma_cb_ready chroma_cr_ready}]
set chroma_out [get_ports {chroma_cb_valid chroma_cb_data[*] chroma_cb_x[*] chroma_cb_y[*] chroma_cb_last
                           chroma_cr_valid chroma_cr_data[*] chroma_cr_x[*] chroma_cr_y[*] chroma_cr_last}]
set delay [expr {$shift ? $core_shift : 520}]
set_input_delay  {*}$core_outside -max $delay $chroma_in
set_input_delay  {*}$core_outside -min 0      $chroma_in
set_output_delay {*}$core_outside -max $delay $chroma_out
set_output_delay {*}$core_outside -min 0      $chroma_out

# AHB-Lite slave and its reset, fabric_clk
set ahb_in  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready
                        fabric_rst_n}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set delay [expr {$shift ? $fabric_shift : 1125}]
set_input_delay  {*}$fabric_outside -max $delay $ahb_in
set_input_delay  {*}$fabric_outside -min 0      $ahb_in
set_output_delay {*}$fabric_outside -max $delay $ahb_out
set_output_delay {*}$fabric_outside -min 0      $ahb_out

# scan chains 7:0 on core_clk, chain 8 on fabric_clk
set_input_delay  {*}$core_outside   -max $core_shift   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core_outside   -min 0             [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside   -max $core_shift   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside   -min 0             [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$fabric_outside -max $fabric_shift [get_ports {scan_in[8]}]
set_input_delay  {*}$fabric_outside -min 0             [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max $fabric_shift [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0             [get_ports {scan_out[8]}]

# Scan enable and test mode reach both domains, but are timed to core_clk
# alone: the two periods align in shift mode, where they switch.
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_shift $test_in
set_input_delay {*}$core_outside -min 0           $test_in

# ------------------------------------------------------------------ resets

# In shift mode the tester drives core_rst_n like any other input.
if {$shift} {
  set_input_delay {*}$core_outside -max $core_shift [get_ports core_rst_n]
  set_input_delay {*}$core_outside -min 0           [get_ports core_rst_n]
}

# core_rst_n is asserted asynchronously and clears the reset synchronizer,
# whose output forces every ready and valid output low and reaches every
# register's synchronous reset. That assertion is bounded to one core period
# from the pin, and hold does not apply to an asynchronous input.
if {!$shift} {
  set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
  set_false_path -hold -from [get_ports core_rst_n]
}

# ------------------------------------------------------------------ register crossing

# The AHB side and the core register file exchange a four-phase request and
# acknowledge through two-stage synchronizers, with address, write data and
# read data held. Each path between their registers is bounded to one core
# period, so that held data settles before the synchronized request or
# acknowledge that qualifies it can be seen. The clocks are asynchronous, so
# hold does not apply across them. The bound is set towards the capturing
# clock rather than its registers, so that it also covers the register file's
# clock gate enables, which are not registers to the timer.
set fabric_registers [all_registers -clock fabric_clk]
set core_registers   [all_registers -clock core_clk]
set_max_delay -ignore_clock_latency 1000 -from $fabric_registers -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from $core_registers -to [get_clocks fabric_clk]
set_false_path -hold -from $fabric_registers -to [get_clocks core_clk]
set_false_path -hold -from $core_registers -to [get_clocks fabric_clk]

# fabric_rst_n reaches the core side's synchronizer of the bus reset. Its
# bound counts from the pin's own budget, to which the crossing's period is
# added, and hold does not apply across the clocks.
set_max_delay -ignore_clock_latency [expr {($shift ? $fabric_shift : 1125) + 1000}] \
  -from [get_ports fabric_rst_n] -to $core_registers
set_false_path -hold -from [get_ports fabric_rst_n] -to $core_registers
