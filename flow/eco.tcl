# ============================================================================
# eco.tcl : metal-only change from spare cells on a routed database
# ============================================================================

# Reads ECO_DB, applies flow/eco_ECO_CHANGE.tcl, routes the nets that it
# touched and writes ECO_RESULT. No cell is added or moved, so only V1 and
# the layers above can change.

foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(CONSTRAINTS_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set change $::env(ECO_CHANGE)

# the patched synthesis, whose register names the change uses
set file [open $::env(ECO_NETLIST)]
set netlist [read $file]
close $file

# ------------------------------------------------------------------ spare cells

# A spare is free while every signal input is on its cluster's tie net.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getName] in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

# The nearest free spare of a master to the centre of the given cells.
proc spare {master cells} {
  set xs {}
  set ys {}
  foreach name $cells {
    set box [[cell $name] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set best ""
  set best_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    if {[dict exists $::taken [$inst getName]] || ![spare_free $inst]} continue
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $master"
  }
  dict set ::taken [$best getName] $master
  utl::report [format "ECO %s: %s (%s) at %.1f um" $::change [$best getName] $master [expr {$best_distance / $::dbu}]]
  return [$best getName]
}

# ------------------------------------------------------------------ netlist edits

# A cell by its full name, or a register by its name without the suffix
# that synthesis gives it. The database escapes the brackets of bus bits.
proc cell {name} {
  set block [ord::get_db_block]
  if {![string match spare_* $name]} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  # inside its unit's module, the patched netlist names it without the unit
  set leaf [regsub {^u_[^/]+/} [string map {\\[ [ \\] ]} $name] {}]
  if {[string first "\\$leaf\$" $::netlist] < 0} {
    error "register $name is not in the patched netlist"
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] matches"
  }
  return [lindex $found 0]
}

proc net_of {name pin} {
  set net [[[cell $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin is not connected"
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::touched $name $net
  return $net
}

# Connects a pin to a net, taking it off the net that it was on.
proc connect {name pin net} {
  set inst [cell $name]
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $dont_touch
  dict set ::touched [$net getName] $net
}

# ------------------------------------------------------------------ the change

set taken   {}
set touched {}
set before  {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
source $::env(FLOW_ROOT)/flow/eco_$change.tcl

# spares in use are kept from later repairs
foreach name [dict keys $taken] {
  [cell $name] setDoNotTouch 1
}

# ------------------------------------------------------------------ routing

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -verbose 1

# ------------------------------------------------------------------ checks

set moved 0
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::warn ECO 1 "added: $name"
    incr moved
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    utl::warn ECO 2 "moved or resized: $name"
    incr moved
  }
}
if {$moved > 0 || $count != [dict size $before]} {
  error "ECO $change: $moved cells added, moved or resized, [expr {[dict size $before] - $count}] removed"
}
utl::report "ECO $change: [dict size $taken] spares used, [dict size $touched] nets routed again"

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(ECO_RESULT)
