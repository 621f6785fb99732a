# DATABASE
set database_path $::env(SCAN_DB)
read_db $database_path
set block [ord::get_db_block]
set design [$block getName]

# CHAIN FILES OF HARDENED BLOCKS
# SCAN_BLOCKS holds MASTER=FILE pairs. A block chain is kept as {length output_inverted elements}.
proc read_chain_file {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set fields [split [string trim $line]]
    switch -- [lindex $fields 0] {
      chain {
        set index [lindex $fields 1]
        set length [lindex $fields 5]
        set output_inverted [lindex $fields 7]
        set elements {}
      }
      flop - latch - inverter {
        lappend elements $fields
      }
      end {
        dict set chains $index [list $length $output_inverted $elements]
      }
    }
  }
  close $file
  return $chains
}

set block_chains {}
if {[info exists ::env(SCAN_BLOCKS)]} {
  foreach pair $::env(SCAN_BLOCKS) {
    lassign [split $pair =] master path
    dict set block_chains $master [read_chain_file $path]
  }
}

# WALK BACK FROM A SCAN OUTPUT
# Each scan input has exactly one driver, so the chain is followed from scan_out back to scan_in
# rather than forward through the fanout of every QN.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none]
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# Returns {scan_in_port elements}, the elements from scan_in to scan_out.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set limit [expr {[llength [$block getInsts]] + 1}]
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_out\[$index\] is missing or unconnected"
  }
  set net [$port getNet]
  set elements {}
  for {set step 0} {$step < $limit} {incr step} {
    set driver [driver_of $net]
    switch [lindex $driver 0] {
      none {
        error "chain $index: net [$net getName] has no driver"
      }
      port {
        return [list [lindex $driver 1] [lreverse $elements]]
      }
    }
    set iterm [lindex $driver 1]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] && [regexp {^scan_out\[([0-9]+)\]$} $pin -> block_index]} {
      lappend elements [list segment $inst $cell $block_index]
      set net [input_net $inst "scan_in\[$block_index\]"]
    } elseif {[regexp {^SDF} $cell] && $pin eq "QN"} {
      lappend elements [list flop $inst $cell]
      set net [input_net $inst SI]
    } elseif {[regexp {^(DLL|DHL)} $cell] && $pin eq "Q"} {
      lappend elements [list latch $inst $cell]
      set net [input_net $inst D]
    } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "Y"} {
      set net [input_net $inst A]
    } elseif {[regexp {^(INV|CKINV)} $cell] && $pin eq "Y"} {
      lappend elements [list inverter $inst $cell]
      set net [input_net $inst A]
    } else {
      error "chain $index: scan path driven by $cell pin $pin of [$inst getName]"
    }
    if {$net eq "NULL"} {
      error "chain $index: [$inst getName] has an open scan input"
    }
  }
  error "chain $index: no scan_in port within $limit steps"
}

# Names as write_verilog gives them, without the database's escapes
proc netlist_name {name} {
  regsub -all {\\(.)} $name {\1} name
  return $name
}

# The clock branch of a register: its clock net followed back through the tree's buffers and
# inverters to a clock gate or a port, since after the tree every leaf net has a name of its own.
proc clock_of {inst} {
  set net [input_net $inst CLK]
  if {$net eq "NULL"} {
    return "-"
  }
  while {1} {
    lassign [driver_of $net] kind iterm
    if {$kind ne "pin"} {
      break
    }
    set cell [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      break
    }
    set input [input_net [$iterm getInst] A]
    if {$input eq "NULL"} {
      break
    }
    set net $input
  }
  return [netlist_name [$net getName]]
}

# The net at an element's clock pin, which is a leaf net of the tree once the tree is built
proc leaf_of {inst} {
  set pin [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
  set net [input_net $inst $pin]
  if {$net eq "NULL"} {
    return "-"
  }
  return [netlist_name [$net getName]]
}

# CHAINS
# Two neighbours on different leaf nets need a lockup latch between them, on
# the leaf net of the element that launches into it. Ahead of the tree the
# leaf nets are the clock port's net and the clock gates' outputs.
set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "$design has no scan_out ports"
}

set lines {}
set chained {}
set unlatched {}
set misclocked {}
set crossings 0
set tree_built 0
set lengths {}
set latch_total 0
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [trace_chain $index] scan_in elements
  if {$scan_in ne "scan_in\[$index\]"} {
    error "chain $index starts at $scan_in"
  }

  # Polarity from scan_in, element by element
  set body {}
  set inverted 0
  set position 0
  set latches 0
  set launch ""
  set launch_leaf ""
  set between {}
  foreach element $elements {
    lassign $element kind inst cell block_index
    set name [netlist_name [$inst getName]]
    set leaf [leaf_of $inst]
    if {$kind ne "segment" && $leaf ne "-" && $leaf ne [clock_of $inst]} {
      set tree_built 1
    }
    if {$kind in {flop segment}} {
      if {$launch ne "" && $launch_leaf ne $leaf} {
        incr crossings
        if {![llength $between]} {
          lappend unlatched "$launch to $name ($launch_leaf to $leaf)"
        }
      }
      foreach latch $between {
        lassign $latch latch_name latch_leaf
        if {$launch ne "" && $latch_leaf ne $launch_leaf} {
          lappend misclocked "$latch_name on $latch_leaf after $launch on $launch_leaf"
        }
      }
      set launch $name
      set launch_leaf $leaf
      set between {}
    }
    switch $kind {
      flop {
        lappend body "flop $position $inverted - $name $cell $leaf"
        dict set chained $name 1
        incr position
        set inverted [expr {!$inverted}]
      }
      latch {
        lappend body "latch - $inverted - $name $cell $leaf"
        lappend between [list $name $leaf]
        incr latches
      }
      inverter {
        lappend body "inverter - $inverted - $name $cell -"
        set inverted [expr {!$inverted}]
      }
      segment {
        if {![dict exists $block_chains $cell $block_index]} {
          error "chain $index passes through $name ($cell), whose chain $block_index has no description"
        }
        lassign [dict get $block_chains $cell $block_index] length block_inverted block_elements
        lappend body "segment - $inverted $name $block_index $cell $length"
        foreach inner $block_elements {
          lassign $inner inner_kind inner_position inner_inverted inner_block inner_name inner_cell inner_clock
          set polarity [expr {$inverted ^ $inner_inverted}]
          if {$inner_kind eq "flop"} {
            lappend body "flop [expr {$position + $inner_position}] $polarity $name $inner_name $inner_cell $inner_clock"
          } else {
            lappend body "$inner_kind - $polarity $name $inner_name $inner_cell $inner_clock"
            if {$inner_kind eq "latch"} {
              incr latches
            }
          }
        }
        incr position $length
        set inverted [expr {$inverted ^ $block_inverted}]
      }
    }
  }
  lappend lines "chain $index scan_in\[$index\] scan_out\[$index\] length $position output_inverted $inverted latches $latches"
  lappend lines {*}$body
  lappend lines "end $index"
  lappend lengths $position
  incr latch_total $latches
}

# FLOPS OUTSIDE THE CHAINS
set unchained {}
set plain {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  set name [netlist_name [$inst getName]]
  if {[regexp {^SDF} $cell] && ![dict exists $chained $name]} {
    lappend unchained "unchained $name $cell [clock_of $inst]"
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $cell]} {
    lappend plain "nonscan $name $cell [clock_of $inst]"
  }
}

# CHAIN FILE
set file [open $::env(SCAN_CHAINS) w]
puts $file "# Scan chains of $design read from $database_path by flow/common/scan_report.tcl."
puts $file "# Shift with test_mode = 1 and scan_en = 1, one bit on each rising edge of clk. Position 0 is"
puts $file "# next to scan_in, so after n shifts the flop at position p holds the bit applied at shift n - 1 - p."
puts $file "# Inverted 1 means that the element holds the complement of the bit applied at scan_in."
puts $file "#   chain INDEX SCAN_IN SCAN_OUT length FLOPS output_inverted 0|1 latches COUNT"
puts $file "#   flop POSITION INVERTED BLOCK_INSTANCE INSTANCE CELL CLOCK_NET"
puts $file "#   latch - INVERTED BLOCK_INSTANCE INSTANCE CELL CLOCK_NET"
puts $file "#   inverter - INVERTED BLOCK_INSTANCE INSTANCE CELL -"
puts $file "#   segment - INVERTED BLOCK_INSTANCE BLOCK_CHAIN BLOCK_CELL LENGTH"
puts $file "# CLOCK_NET is the net at the clock pin: a leaf net of the built tree, or ahead of the tree a clock"
puts $file "# gate's output or the clock port's net."
puts $file "# BLOCK_INSTANCE is - for cells of $design itself."
puts $file "design $design chains $chain_count"
foreach line $lines {
  puts $file $line
}
foreach line [concat $unchained $plain] {
  puts $file $line
}
foreach crossing $unlatched {
  puts $file "unlatched $crossing"
}
foreach latch $misclocked {
  puts $file "misclocked $latch"
}
puts $file "summary chains $chain_count flops [tcl::mathop::+ {*}$lengths] shortest [tcl::mathfunc::min {*}$lengths]\
  longest [tcl::mathfunc::max {*}$lengths] latches $latch_total unchained [llength $unchained] nonscan [llength $plain]\
  tree $tree_built crossings $crossings unlatched [llength $unlatched] misclocked [llength $misclocked]"
close $file
set nets [expr {$tree_built ? "leaf nets of the built tree" : "clock nets ahead of the tree"}]
puts "Scan chains of $design: lengths [join $lengths { }], $latch_total lockup latches,\
  [llength $unchained] scan flops outside the chains, [llength $plain] flops without scan"
puts "Crossings between $nets: $crossings, [llength $unlatched] without a lockup latch,\
  [llength $misclocked] latches off their launching element's net"
foreach line [lrange [concat [lmap item $unlatched {list unlatched $item}] [lmap item $misclocked {list misclocked $item}]] 0 9] {
  puts "  [join $line { }]"
}
# The BIST table is still written, and the run fails at its end.
set unlatched_fault [expr {[llength $unlatched] || [llength $misclocked]}]
if {$unlatched_fault} {
  puts "Error: scan chains of $design cross clock nets without a lockup latch on the launching net"
}

# BIST
# Macro 4k+m is macro m of the slice at ring position k. The roles come from emb_pkg (MACRO_BUCKET
# and so on), whose wrappers are named u_<role>_ram, and the register layout from emb_tap.
if {![info exists ::env(SCAN_BIST)]} {
  exit $unlatched_fault
}

proc rtl_constant {path name} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp "localparam\\s+\[^;\]*\\m$name\\s*=\\s*(\[^;\]+);" $text -> value]} {
    error "no localparam $name in $path"
  }
  set value [string trim $value]
  if {[regexp {^[0-9]+'[hH]([0-9a-fA-F_]+)$} $value -> hex]} {
    return [expr 0x[string map {_ ""} $hex]]
  }
  if {[regexp {^[0-9]+'[dD]?([0-9]+)$} $value -> decimal] || [regexp {^([0-9]+)$} $value -> decimal]} {
    return $decimal
  }
  error "localparam $name in $path is $value, not a plain number"
}

set package rtl/common/emb_pkg.sv
set tap rtl/top/emb_tap.sv
set slices [rtl_constant $package SLICES]
set roles {}
foreach role {BUCKET WAITER BANK0 BANK1} {
  dict set roles [rtl_constant $package MACRO_$role] [string tolower $role]
}
set slice_macros [dict size $roles]
set macros [expr {$slices * $slice_macros}]

# Macros of one slice by role
proc slice_macros {block roles} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match fakeram* [$master getName]]} {
      continue
    }
    set role_index -1
    dict for {index role} $roles {
      if {[string match "u_${role}_ram*" [netlist_name [$inst getName]]]} {
        set role_index $index
      }
    }
    if {$role_index < 0 || [dict exists $found $role_index]} {
      error "macro [$inst getName] matches no BIST role or a role twice"
    }
    dict set found $role_index [list [netlist_name [$inst getName]] [$master getName]]
  }
  return $found
}

# Slice instances by ring position, or the RTL's names when the database is the slice itself
set slice_instances {}
foreach inst [$block getInsts] {
  set name [netlist_name [$inst getName]]
  if {[[$inst getMaster] getName] eq "emb_slice" && [regexp {^g_slice\[([0-9]+)\]\.u_slice$} $name -> k]} {
    dict set slice_instances $k $name
  }
}
if {$design eq "emb_slice"} {
  set macro_table [slice_macros $block $roles]
  for {set k 0} {$k < $slices} {incr k} {
    dict set slice_instances $k "g_slice\[$k\].u_slice"
  }
} elseif {![info exists ::env(SCAN_SLICE_DB)]} {
  error "the BIST table of $design needs the slice database (SCAN_SLICE_DB) for the macro names"
} else {
  set slice_db [odb::dbDatabase_create]
  odb::read_db $slice_db $::env(SCAN_SLICE_DB)
  set macro_table [slice_macros [[$slice_db getChip] getBlock] $roles]
}
if {[dict size $macro_table] != $slice_macros || [dict size $slice_instances] != $slices} {
  error "found [dict size $macro_table] of $slice_macros macros a slice and [dict size $slice_instances] of $slices slices"
}

set file [open $::env(SCAN_BIST) w]
puts $file "# BIST of $design read from $database_path, $package and $tap by flow/common/scan_report.tcl."
puts $file "# The TAP instruction register has 4 bits. Data registers shift in and out least significant bit first."
puts $file "#   instruction NAME CODE BITS"
puts $file "#   field REGISTER MSB LSB NAME"
puts $file "#   macro MASK_BIT SLICE ROLE SLICE_INSTANCE MACRO_INSTANCE CELL"
puts $file [format "instruction IDCODE 0x%X 32" [rtl_constant $tap IR_IDCODE]]
puts $file [format "instruction BIST_CTRL 0x%X %d" [rtl_constant $tap IR_BIST_CTRL] [expr {$macros + 1}]]
puts $file [format "instruction BIST_STATUS 0x%X %d" [rtl_constant $tap IR_BIST_STATUS] [expr {2 * $macros + 2}]]
puts $file [format "instruction BYPASS 0x%X 1" [rtl_constant $tap IR_BYPASS]]
puts $file [format "idcode 0x%08X" [rtl_constant $package UNIT_ID]]
puts $file "field BIST_CTRL [expr {$macros - 1}] 0 mask"
puts $file "field BIST_CTRL $macros $macros start"
puts $file "field BIST_STATUS [expr {$macros - 1}] 0 fail"
puts $file "field BIST_STATUS $macros $macros done"
puts $file "field BIST_STATUS [expr {$macros + 1}] [expr {$macros + 1}] running"
puts $file "field BIST_STATUS [expr {2 * $macros + 1}] [expr {$macros + 2}] last_mask"
for {set k 0} {$k < $slices} {incr k} {
  for {set m 0} {$m < $slice_macros} {incr m} {
    lassign [dict get $macro_table $m] macro_name macro_cell
    puts $file "macro [expr {$k * $slice_macros + $m}] $k [dict get $roles $m] [dict get $slice_instances $k] $macro_name $macro_cell"
  }
}
close $file
puts "BIST table of $design: $macros macros, $slices slices"
exit $unlatched_fault
