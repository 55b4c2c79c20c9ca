# ============================================================================
# scan_swap.tcl : replace every plain flip-flop by its scan twin
# ============================================================================

# Each DFFHQN becomes the SDFH of the same drive and threshold, keeping its
# name and nets, with SE on scan_en. SI stays open until the chains are
# stitched by location after global placement. The reset synchronizers use
# flops with an asynchronous clear, which have no twin and stay off the chains.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regsub {^DFFHQN} [$old_master getName] SDFH twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]

  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

utl::report "Scan: $swapped flip-flops replaced by their scan twins"
