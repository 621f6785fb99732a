# Flop instance of a chain position in a chain description
proc chain_flop {chain_path chain position} {
  set file [open $chain_path]
  set current -1
  while {[gets $file line] >= 0} {
    set fields [split $line]
    if {[lindex $fields 0] eq "chain"} {
      set current [lindex $fields 1]
    } elseif {$current == $chain && [lindex $fields 0] eq "flop" && [lindex $fields 1] == $position} {
      close $file
      return [lindex $fields 4]
    }
  }
  close $file
  error "no flop at chain $chain position $position in $chain_path"
}

# The database escapes brackets in names that write_verilog gives plainly
proc find_flop {block name} {
  foreach inst [$block getInsts] {
    set plain [$inst getName]
    regsub -all {\\(.)} $plain {\1} plain
    if {$plain eq $name} {
      return $inst
    }
  }
  error "no instance $name"
}
