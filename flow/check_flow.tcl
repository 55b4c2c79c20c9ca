# ============================================================================
# check_flow.tcl : constraints, macros and supplies of a placed layout
# ============================================================================

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply, under SDC_FILE in SDC_MODE.
# Reads CHECK_DB; the inputs listed in ASYNC_INPUTS may lack an input delay.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# ------------------------------------------------------------------ constraints

with_output_to_variable messages {
  read_sdc $::env(SDC_FILE)
}
foreach line [split $messages \n] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend failures "constraint: $line"
  }
}

with_output_to_variable messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
foreach line [split [string trim $messages] \n] {
  if {$line ne ""} {
    lappend failures "timing setup: $line"
  }
}

with_output_to_variable messages {
  check_setup -verbose -no_input_delay
}
foreach line [lrange [split [string trim $messages] \n] 1 end] {
  if {[string trim $line] ni $::env(ASYNC_INPUTS)} {
    lappend failures "input without a delay: [string trim $line]"
  }
}

# ------------------------------------------------------------------ macros

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      lappend failures "macros [$a getName] and [$b getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# ------------------------------------------------------------------ supplies

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

# ------------------------------------------------------------------ verdict

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check_flow ($::env(SDC_MODE)): [llength $failures] failures"
  exit 1
}
puts "check_flow ($::env(SDC_MODE)): passed"
