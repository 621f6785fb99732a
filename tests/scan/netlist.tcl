read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# FAULT CASE
if {[info exists ::env(SCAN_EDIT)]} {
  source $::env(SCAN_EDIT)
}

# Taps, end caps and fillers have no logic and no simulation model, so they are left out.
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    odb::dbInst_destroy $inst
  }
}

write_verilog $::env(SCAN_NETLIST)
