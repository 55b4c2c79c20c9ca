# ============================================================================
# eco_change2.tcl : STATUS bit 0 flags a dual-tree CU of 128
# ============================================================================

set status u_regs/u_file.status\[0\]

# ------------------------------------------------------------------ load strobe

# The header load is registered beside the register file in a spare flop,
# which keeps its clock leaf and its place in the scan chain.
set reset   [signal u_regs.u_file.rst_n true [list $status]]
set load    [signal u_coef_rx.header_pop true [list $status]]
set loaded  [spare SDFHx1_ASAP7_75t_R [list $status]]
connect $loaded D [gate AO22x1_ASAP7_75t_R [list A1 $reset A2 $load]]
set loaded_n [net_of $loaded QN]

# ------------------------------------------------------------------ tree and size

# last_header bits 32 to 34 are the CU's log2 width less 2, 35 to 37 its
# height, and 38 to 39 its tree; a size of 128 is a code of 5 or more.
proc header {bit {polarity true}} {
  signal u_coef_rx.u_decode.last_header\[$bit\] $polarity [list $::status]
}

# One AO22 takes both size tests, (b34 & (b33 | b32)) | (b37 & (b36 | b35)),
# since the spare set holds no OAI21 or AOI21.
set wide_low  [gate NAND2x1_ASAP7_75t_R [list A [header 32 inverted] B [header 33 inverted]]]
set tall_low  [gate NAND2x1_ASAP7_75t_R [list A [header 35 inverted] B [header 36 inverted]]]
set large     [gate AO22x1_ASAP7_75t_R [list A1 [header 34] A2 $wide_low B1 [header 37] B2 $tall_low]]
set dual      [gate NAND2x1_ASAP7_75t_R [list A [header 38 inverted] B [header 39 inverted]]]
set miss      [gate NAND2x1_ASAP7_75t_R [list A $large B $dual]]
set set_bit   [gate NOR2x1_ASAP7_75t_R [list A $miss B $loaded_n]]

# ------------------------------------------------------------------ sticky bit

# A set wins over a clearing write in the same cycle. The bit's own next
# state still comes from A0's logic, which the AO22 passes when no set is
# due; out of reset only.
set clear_path [net_of $status D]
set next       [gate AO22x1_ASAP7_75t_R [list A1 $set_bit A2 $reset B1 $clear_path B2 $clear_path]]
connect $status D $next
