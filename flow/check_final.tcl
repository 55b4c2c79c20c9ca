# ============================================================================
# check_final.tcl : layout targets of the routed design
# ============================================================================

# Reads FINAL_DEF with the flow's LEFs and the kit's SLVT cells. Pin edges
# and scan chains are judged by check_floorplan.tcl, run on this layout in a
# session of its own under FINAL_WORK_DIR. Layers above M7 are left to the
# sign-off routing check, which holds the top layer.

set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set slvt_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {$slvt_lef ni $lefs} {
  lappend lefs $slvt_lef
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set misses 0

proc result {target pass figure} {
  upvar #0 misses misses
  if {!$pass} {
    incr misses
  }
  puts [format "%-13s %-4s %s" $target [expr {$pass ? "pass" : "FAIL"}] $figure]
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ------------------------------------------------------------------ instances

set cells      0
set slvt       0
set spares     0
set instances  0
set fill_area  0.0
set added_area 0.0
set all_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  if {$type eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  set all_area [expr {$all_area + $area}]
  if {[$inst getSourceType] eq "TIMING"} {
    set added_area [expr {$added_area + $area}]
  }
  if {[string match CORE* $type] && $type ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {[string match spare_* [$inst getName]]} {
    if {[$master getName] in $::env(SPARE_CELLS)} {
      incr spares
    }
  } elseif {![$inst isEndCap] && ![string match TAPCELL* [$master getName]]} {
    incr instances
  }
}

# ------------------------------------------------------------------ utilization

# The outline is the one sized at the RTL freeze for a starting utilization
# of FLOORPLAN_UTILIZATION percent. A later netlist fills the same outline to
# a different figure, which is reported and not judged. The cells that later
# steps add carry the source TIMING and are left out of the starting figure.
set core_area   [expr {double([$core dx]) * [$core dy]}]
set starting    [expr {100.0 * ($all_area - $added_area) / $core_area}]
set utilization [expr {100.0 * $all_area / $core_area}]
puts [format "check_final: utilization %.1f%% starting (%s%% at the RTL freeze), %.1f%% with the cells of later steps, %.1f%% with fill" \
  $starting $::env(FLOORPLAN_UTILIZATION) $utilization [expr {100.0 * ($all_area + $fill_area) / $core_area}]]

# ------------------------------------------------------------------ outline

# The die must be exactly the outline of the RTL freeze (DIE_AREA), a
# rectangle of 1.5:1 with its long side east-west.
lassign $::env(DIE_AREA) want_x0 want_y0 want_x1 want_y1
set outline   [expr {double([$die dx]) / [$die dy]}]
set same_die  [expr {abs([um [$die xMin]] - $want_x0) < 0.001 && abs([um [$die yMin]] - $want_y0) < 0.001 \
                  && abs([um [$die xMax]] - $want_x1) < 0.001 && abs([um [$die yMax]] - $want_y1) < 0.001}]
set rectangle [[$block getDieAreaPolygon] isRect]
result outline [expr {$rectangle && $same_die && abs($outline / 1.5 - 1.0) <= 0.02}] \
  [format "%.1f x %.1f um (%s, %s), %.3f:1, wanted the freeze's %.1f x %.1f um at 1.5:1 long side east-west" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {$rectangle ? "rectangle" : "not a rectangle"}] [expr {$same_die ? "the freeze's outline" : "not the freeze's outline"}] \
    $outline [expr {$want_x1 - $want_x0}] [expr {$want_y1 - $want_y0}]]

# ------------------------------------------------------------------ threshold voltage

set slvt_limit [expr {[info exists ::env(SLVT_SHARE)] ? $::env(SLVT_SHARE) : 25}]
set slvt_share [expr {100.0 * $slvt / $cells}]
result slvt [expr {$slvt_share <= $slvt_limit}] \
  [format "%.2f%% of %d cells (%d SLVT), limit %s%%" $slvt_share $cells $slvt $slvt_limit]

# ------------------------------------------------------------------ spares

source $::env(FLOW_ROOT)/flow/spare_reach.tcl
set share [expr {100.0 * $spares / $instances}]
result spare-share [expr {abs($share - $::env(SPARE_SHARE)) <= 0.5}] \
  [format "%.2f%% (%d spares, %d other instances), wanted %s%%" $share $spares $instances $::env(SPARE_SHARE)]
set worst [spare_worst $::env(SPARE_REACH)]
result spare-reach [expr {$worst <= $::env(SPARE_REACH)}] \
  [format "%.1f um from the farthest core point to a full set, limit %s um" $worst $::env(SPARE_REACH)]

# ------------------------------------------------------------------ signal layers

# A cell pin is reached from M2 through a V1, so a path may start or end on
# M1 at a via; a step between two points on M1, or a patch there, is a wire.
set all_shapes 0
set m1_shapes  0
set m1_nets    {}
set decoder    [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  set located 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set wired 0
    switch -- $opcode \
      $odb::dbWireDecoder_PATH      { set located 0 } \
      $odb::dbWireDecoder_VWIRE     { set located 0 } \
      $odb::dbWireDecoder_JUNCTION  { set located 1 } \
      $odb::dbWireDecoder_SHORT     { set located 1 } \
      $odb::dbWireDecoder_VIA       { set located 1; incr all_shapes } \
      $odb::dbWireDecoder_TECH_VIA  { set located 1; incr all_shapes } \
      $odb::dbWireDecoder_RECT      { set wired 1 } \
      $odb::dbWireDecoder_POINT     { set wired $located; set located 1 } \
      $odb::dbWireDecoder_POINT_EXT { set wired $located; set located 1 }
    if {$wired} {
      incr all_shapes
      if {[[$decoder getLayer] getRoutingLevel] == 1} {
        incr m1_shapes
        dict set m1_nets [$net getName] 1
      }
    }
  }
}
set m1_names [lrange [dict keys $m1_nets] 0 2]
result signal-layers [expr {$m1_shapes == 0}] \
  [format "%d M1 wires among %d signal wires and vias, in %d nets%s" $m1_shapes $all_shapes [dict size $m1_nets] \
    [expr {[llength $m1_names] ? " ([join $m1_names {, }])" : ""}]]

# ------------------------------------------------------------------ pin edges and chains

set work_dir [expr {[info exists ::env(FINAL_WORK_DIR)] ? $::env(FINAL_WORK_DIR) : [file join [pwd] check_final]}]
file mkdir $work_dir
set ::env(CHECK_DB)    [file join $work_dir final.odb]
set ::env(CHECK_STAGE) place
write_db $::env(CHECK_DB)
set log [file join $work_dir check_place.log]
set finished [expr {![catch {exec [info nameofexecutable] -exit -no_init $::env(FLOW_ROOT)/flow/check_floorplan.tcl >& $log}]}]
file delete $::env(CHECK_DB)

set file [open $log]
set lines [split [read $file] \n]
close $file
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr pins
  }
}
set pin_misses   [lsearch -all -inline -regexp $lines {^FAIL (pin \S+|core_clk lies) }]
set chain_misses [lsearch -all -inline -regexp $lines {^FAIL (chain|flop|scan flop|\S+ chains are not) }]
set chain_counts [lsearch -all -inline -regexp $lines {^\S+ chains: }]
set verdict      [lsearch -inline -regexp $lines {^check_floorplan \(place\): }]
set judged [expr {$verdict ne "" && ($finished || [llength $pin_misses] + [llength $chain_misses] > 0)}]

# The other script lists its first 50 failures and counts them all, and the
# pins come first.
set total 0
regexp {(\d+) failures} $verdict -> total

if {!$judged} {
  set pin_figure   "not judged: check_floorplan.tcl did not finish, see $log"
  set chain_figure $pin_figure
} else {
  set pin_figure [format "%d of %d signal pins off their edge, layer or place%s" [llength $pin_misses] $pins \
    [expr {[llength $pin_misses] ? ": [string range [lindex $pin_misses 0] 5 end]" : ""}]]
  set chain_figure [format "%d faults; %s" [expr {$total - [llength $pin_misses]}] \
    [join [lmap line $chain_counts {string trim $line}] {; }]]
}
result pin-edges   [expr {$judged && ![llength $pin_misses]}] $pin_figure
result scan-chains [expr {$judged && ![llength $chain_misses]}] $chain_figure

# ------------------------------------------------------------------ verdict

if {$misses} {
  puts "check_final: $misses targets missed"
  exit 1
}
puts "check_final: passed"
