lassign $argv chain_path output_path

proc verilog_name {name} {
  return "\\$name "
}

# CHAIN DESCRIPTION
set file [open $chain_path]
set lengths {}
set output_inverted {}
set flops {}
while {[gets $file line] >= 0} {
  set fields [split [string trim $line]]
  switch -- [lindex $fields 0] {
    chain {
      set index [lindex $fields 1]
      if {$index != [llength $lengths]} {
        error "chain $index is out of order in $chain_path"
      }
      lappend lengths [lindex $fields 5]
      lappend output_inverted [lindex $fields 7]
      set inverted {}
      set probes {}
    }
    flop {
      lassign $fields - position polarity block_instance name
      if {$position != [llength $inverted]} {
        error "chain $index: flop $name at position $position out of order"
      }
      lappend inverted $polarity
      set path "dut."
      if {$block_instance ne "-"} {
        append path "[verilog_name $block_instance]."
      }
      lappend probes "$path[verilog_name $name].QN"
    }
    end {
      if {[llength $inverted] != [lindex $lengths end]} {
        error "chain $index lists [llength $inverted] flops against its length [lindex $lengths end]"
      }
      lappend flops [list $inverted $probes]
    }
  }
}
close $file
if {![llength $lengths] || [llength $flops] != [llength $lengths]} {
  error "no complete chain in $chain_path"
}
set longest [tcl::mathfunc::max {*}$lengths]

# Bit p of the literal is position p
proc hex_of {bits width} {
  set padded [lreverse [concat $bits [lrepeat [expr {$width - [llength $bits]}] 0]]]
  set binary [join $padded ""]
  set digits ""
  set partial [expr {[string length $binary] % 4}]
  if {$partial} {
    set binary "[string repeat 0 [expr {4 - $partial}]]$binary"
  }
  for {set i 0} {$i < [string length $binary]} {incr i 4} {
    append digits [format %X [expr 0b[string range $binary $i [expr {$i + 3}]]]]
  }
  return "${width}'h$digits"
}

# CONSTANTS AND PROBES
set out [open $output_path w]
puts $out "// Written by tests/scan/chain_probes.tcl from $chain_path."
puts $out "localparam int CHAINS = [llength $lengths];"
puts $out "localparam int LONGEST = $longest;"
puts $out "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $out "localparam bit OUTPUT_INVERTED \[CHAINS\] = '{[join $output_inverted {, }]};"
set masks {}
foreach chain $flops {
  lappend masks [hex_of [lindex $chain 0] $longest]
}
puts $out "localparam logic \[LONGEST-1:0\] INVERTED \[CHAINS\] = '{[join $masks {, }]};"
puts $out "wire \[LONGEST-1:0\] held_qn \[CHAINS\];"
set index 0
foreach chain $flops length $lengths {
  set position 0
  foreach probe [lindex $chain 1] {
    puts $out "assign held_qn\[$index\]\[$position\] = $probe;"
    incr position
  }
  if {$length < $longest} {
    puts $out "assign held_qn\[$index\]\[[expr {$longest - 1}]:$length\] = '0;"
  }
  incr index
}
close $out
