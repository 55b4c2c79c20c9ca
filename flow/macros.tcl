# ============================================================================
# macros.tcl : SRAM placement along the north edge
# ============================================================================

# The transpose SRAMs stand in two back-to-back pairs at the top left, the
# line memory pairs side by side at the top right, all upright and flush with
# the north core edge. A pair's left macro keeps its pins on its west edge
# (R0) and the right one is mirrored (MY), so that both face outwards to the
# logic beside them. Channels of MACRO_CHANNEL separate facing pin edges.

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set channel $::env(MACRO_CHANNEL)

# Macros go on the 0.048 um grid of M4 tracks in y, so that their M4 pins sit
# on tracks, and on the placement sites in x.
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Two back-to-back macros with their top edge at top and the left one at x.
proc place_pair {left right x top} {
  lassign [macro_size $left] width height
  set y [snap [expr {$top - $height}] 0.048]
  place_macro -macro_name $left  -location [list $x $y] -orientation R0 -exact
  place_macro -macro_name $right -location [list [expr {$x + $width}] $y] -orientation MY -exact
  return $y
}

# ------------------------------------------------------------------ transpose SRAMs

# T0 T1 above T2 T3, a channel in from the west edge for the column pass.
# The pairs stand MACRO_STACK_GAP apart: a lower macro's M4 obstruction
# flush with the upper one's edge leaves no spacing for the wire from the
# upper macro's first pin, 0.05 um above its edge.
set transpose [macros_of fakeram_256x64]
if {[llength $transpose] != 4} {
  error "expected four fakeram_256x64, found [llength $transpose]"
}
lassign [macro_size [lindex $transpose 0]] tpose_width tpose_height
set x   [snap [expr {$core_x0 + $channel}] 0.054]
set top $core_y1
foreach {left right} $transpose {
  set top [expr {[place_pair $left $right $x $top] - $::env(MACRO_STACK_GAP)}]
}

# ------------------------------------------------------------------ line memory

# Luma, Cb and Cr pairs from west to east, each pair the two banks of one
# plane, ending a channel short of the east edge for the chroma side.
set line [macros_of fakeram_256x128]
if {[llength $line] != 6} {
  error "expected six fakeram_256x128, found [llength $line]"
}
set ordered {}
foreach plane {luma cb cr} {
  foreach name $line {
    if {[string match -nocase "*${plane}*" $name] && $name ni $ordered} {
      lappend ordered $name
    }
  }
}
if {[llength $ordered] != 6} {
  set ordered $line
}
lassign [macro_size [lindex $ordered 0]] line_width line_height
set x [snap [expr {$core_x1 - $channel - 3 * 2 * $line_width - 2 * $channel}] 0.054]
foreach {left right} $ordered {
  place_pair $left $right $x $core_y1
  set x [snap [expr {$x + 2 * $line_width + $channel}] 0.054]
}

# ------------------------------------------------------------------ keep-outs

# Beside each pin edge a soft blockage keeps global placement back far
# enough for HOLD_BUFFERS_PER_PIN buffers on every input, at 70% fill, which
# the hold repair after the clock tree places there.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)

proc blockage {x0 y0 x1 y1 soft} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

set band_bottom $core_y1
foreach name [concat $transpose $ordered] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  set band_bottom [expr {min($band_bottom, $y0)}]

  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr inputs
    }
  }
  set depth [expr {$::env(HOLD_BUFFERS_PER_PIN) * $inputs * $buffer_area / ($y1 - $y0) / 0.7}]
  if {[$inst getOrient] eq "R0"} {
    blockage [expr {$x0 - $halo - $depth}] $y0 [expr {$x0 - $halo}] $y1 1
  } else {
    blockage [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $depth}] $y1 1
  }
}

# Channels are the gaps under 2 * MACRO_CHANNEL wide between macros, or
# between a macro and the core edge. A soft blockage over the mouth of each
# keeps logic out of the place where its wires leave.
set edges [list [list $core_x0 $core_x0]]
foreach name [concat $transpose $ordered] {
  set box [[$block findInst $name] getBBox]
  lappend edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
lappend edges [list $core_x1 $core_x1]
set edges [lsort -real -index 0 $edges]
set right_end [lindex $edges 0 1]
foreach edge [lrange $edges 1 end] {
  lassign $edge left right
  set gap [expr {$left - $right_end}]
  if {$gap > 0.1 && $gap < 2 * $channel} {
    blockage $right_end [expr {$band_bottom - $channel / 2.0}] $left [expr {$band_bottom + $channel}] 1
  }
  set right_end [expr {max($right_end, $right)}]
}

utl::report "Macros: [llength $transpose] transpose SRAMs, [llength $ordered] line memory SRAMs placed"
