# ============================================================================
# export.tcl : DEF and netlists of a laypnr stage database
# ============================================================================
#
# laypnr -exit tools/export.tcl, with EXPORT_DB (a stage's .odb) and
# EXPORT_DIR. OpenROAD and signoff cannot read laypnr's .odb, so each stage
# is also written as DEF. The netlist copy without scan outputs, well taps
# and fill is the one eqcheck compares in functional mode.

read_db $::env(EXPORT_DB)
set stem [file rootname [file tail $::env(EXPORT_DB)]]
file mkdir $::env(EXPORT_DIR)

write_def $::env(EXPORT_DIR)/$stem.def
write_verilog $::env(EXPORT_DIR)/$stem.v

if {[info exists ::env(EXPORT_EQUIVALENCE)]} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(EXPORT_DIR)/${stem}_functional.v
}
