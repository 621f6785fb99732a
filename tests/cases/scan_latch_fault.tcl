# A copy of the top or the slice after its clock tree stage with one lockup
# latch between two leaf nets taken out of its chain (FAULT_KIND removed), or
# moved onto the capturing flop's leaf net (FAULT_KIND reclocked).
read_db $::env(FAULT_SOURCE_DB)
set block [ord::get_db_block]
set kind $::env(FAULT_KIND)

proc clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

set edited ""
foreach latch [$block getInsts] {
  if {![string match DLL* [[$latch getMaster] getName]] || ![string match scan_lockup_* [$latch getName]]} {
    continue
  }
  set data [[$latch findITerm D] getNet]
  set output [[$latch findITerm Q] getNet]
  set capture ""
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      set capture [$iterm getInst]
    }
  }
  if {$capture eq "" || [clock_net $capture] eq [clock_net $latch]} {
    continue
  }
  set edited "[$latch getName] before [$capture getName]"
  if {$kind eq "removed"} {
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    odb::dbInst_destroy $latch
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $data
    }
    odb::dbNet_destroy $output
  } else {
    [$latch findITerm CLK] disconnect
    [$latch findITerm CLK] connect [clock_net $capture]
  }
  break
}
if {$edited eq ""} {
  error "no lockup latch between two leaf nets"
}
puts "EDIT $kind $edited"
write_db $::env(FAULT_RESULT_DB)
