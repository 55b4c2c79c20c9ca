# ============================================================================
# handoff_layout.tcl : abstract and netlists of the routed block
# ============================================================================

set name    $::env(HANDOFF_NAME)
set out_dir $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)

# Every layer in use is blocked over the die, so the top routes over the
# block only on M8 and M9.
write_abstract_lef -bloat_occupied_layers $out_dir/$name.lef

# The whole netlist serves LVS, and the copy without fill, decap and well
# taps serves simulation and timing.
write_verilog $out_dir/$name.v
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $out_dir/${name}_nofill.v
