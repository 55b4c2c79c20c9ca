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
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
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

# ------------------------------------------------------------------ signals

# Nets that carry the RTL's signals, found by their function in A0's netlist
# (flow/eco_nets.py). Each entry lists matching nets with their polarity,
# the roots among them, or two nets whose OR or AND gives the signal.
set eco_signals {}
source $::env(ECO_SIGNALS)

proc find_net {name} {
  set block [ord::get_db_block]
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "net $name is not in the database"
}

# Cells on a net, for placing the gates that read or drive it.
proc net_cells {net} {
  lmap iterm [$net getITerms] {[$iterm getInst] getName}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return {}
}

proc centre_distance {inst cells} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best 1e18
  foreach name $cells {
    set box [[cell $name] getBBox]
    set best [expr {min($best, hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y))}]
  }
  return $best
}

# A net that carries the signal at the polarity asked for (true or
# inverted), the one nearest to the given cells where several do. A missing
# polarity gets a spare inverter, and a signal made of two nets a spare gate.
proc signal {name {polarity true} {near {}}} {
  if {[dict exists $::made "$name $polarity"]} {
    return [dict get $::made "$name $polarity"]
  }
  if {![dict exists $::eco_signals $name]} {
    error "signal $name was not searched for"
  }
  set entry [dict get $::eco_signals $name]
  set other [expr {$polarity eq "true" ? "inverted" : "true"}]

  set best ""
  set best_distance 1e18
  foreach match [dict get $entry nets] {
    lassign $match net_name net_polarity
    if {$net_polarity ne $polarity} continue
    set net [find_net $net_name]
    set distance 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set distance [centre_distance [$iterm getInst] $near]
      }
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      if {$near eq ""} break
    }
  }
  if {$best ne ""} {
    set net $best
  } elseif {[llength [dict get $entry nets]] > 0} {
    set source [signal $name $other $near]
    set net [gate INVx1_ASAP7_75t_R [list A $source]]
  } elseif {[llength [dict get $entry or]] > 0} {
    lassign [dict get $entry or] first second
    set a [find_net [lindex $first 0]]
    set b [find_net [lindex $second 0]]
    if {[lindex $first 1] ne "true" || [lindex $second 1] ne "true"} {
      error "signal $name: an OR of inverted nets"
    }
    if {$polarity eq "true"} {
      set net [gate AO22x1_ASAP7_75t_R [list A1 $a A2 $a B1 $b B2 $b]]
    } else {
      set net [gate NOR2x1_ASAP7_75t_R [list A $a B $b]]
    }
  } elseif {[llength [dict get $entry and]] > 0} {
    lassign [dict get $entry and] first second
    set a [find_net [lindex $first 0]]
    set b [find_net [lindex $second 0]]
    if {[lindex $first 1] ne "true" || [lindex $second 1] ne "true"} {
      error "signal $name: an AND of inverted nets"
    }
    if {$polarity eq "true"} {
      set net [gate AO22x1_ASAP7_75t_R [list A1 $a A2 $b]]
    } else {
      set net [gate NAND2x1_ASAP7_75t_R [list A $a B $b]]
    }
  } else {
    error "signal $name has no net in the database"
  }
  dict set ::made "$name $polarity" $net
  return $net
}

# A spare gate of the master on the given input nets, placed nearest to the
# cells on them; inputs left out stay on the spare's tie net. Returns the
# gate's output net, a new one unless given.
proc gate {master pins {output_net ""}} {
  set cells {}
  foreach {pin net} $pins {
    lappend cells {*}[net_driver $net]
  }
  set name [spare $master [lsort -unique $cells]]
  foreach {pin net} $pins {
    connect $name $pin $net
  }
  set output [lindex [lmap mterm [[[cell $name] getMaster] getMTerms] {
    expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
  if {$output_net eq ""} {
    set output_net [new_net eco_${::change}_[incr ::gate_count]]
  }
  connect $name $output $output_net
  return $output_net
}

# True when a gate within three levels ahead of the net's driver reads one
# of the given nets.
proc reads_any {net nets {depth 3}} {
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[[$input getNet] getName] in $nets || [reads_any [$input getNet] $nets [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Gives a signal a new function at each of its roots: the root's readers
# move to a new net, which one spare AO22 drives from the root and the term
# late & early. "or" makes the signal X | (late & early), "and_not" makes it
# X & ~(late & early). The late input goes straight into the AO22, so the
# signal's path gains one gate. A root that already reads a changed signal
# is left as it is.
proc cut {name operation late late_n early early_n} {
  set roots [dict get [dict get $::eco_signals $name] roots]
  if {[llength $roots] == 0} {
    error "signal $name has no root to cut"
  }
  foreach root $roots {
    lassign $root net_name polarity
    set old [find_net $net_name]
    if {[reads_any $old $::cut_outputs]} {
      utl::report "ECO $::change: $name at $net_name follows a changed signal already"
      continue
    }
    set readers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        lappend readers [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }
    }
    set new [new_net eco_${::change}_[incr ::gate_count]]
    foreach {inst pin} $readers {
      connect $inst $pin $new
    }
    dict set ::touched [$old getName] $old
    lappend ::cut_outputs [$new getName]

    # the root of an inverted signal takes the complement of the operation
    if {($operation eq "or") == ($polarity eq "true")} {
      set pins [list A1 $late A2 $early B1 $old B2 $old]
    } else {
      set pins [list A1 $old A2 $late_n B1 $old B2 $early_n]
    }
    set cells [concat [net_cells $old] [net_cells $new]]
    set name_of_gate [spare AO22x1_ASAP7_75t_R [lsort -unique $cells]]
    foreach {pin net} $pins {
      connect $name_of_gate $pin $net
    }
    connect $name_of_gate Y $new
    utl::report "ECO $::change: $name at $net_name ($polarity) through $name_of_gate, [expr {[llength $readers] / 2}] readers moved"
  }
}

# ------------------------------------------------------------------ the change

set taken   {}
set touched {}
set made    {}
set gate_count  0
set cut_outputs {}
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
