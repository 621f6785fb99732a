lassign $argv bist_path log_path fault

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# MASK BITS FROM THE DESCRIPTION
set macro_bits {}
set file [open $bist_path]
while {[gets $file line] >= 0} {
  lassign [split $line] kind bit slice role slice_instance macro_instance
  if {$kind eq "macro"} {
    dict set macro_bits "$slice_instance.$macro_instance" $bit
  }
}
close $file
if {[dict size $macro_bits] == 0} {
  fail "no macro lines in $bist_path"
}

# BENCH LOG
set file [open $log_path]
set lines [split [read $file] \n]
close $file
set verdict ""
set injected {}
set full_run ""
foreach line $lines {
  if {[regexp {^(BENCH PASS|BENCH FAIL)$} $line -> found]} {
    set verdict $found
  }
  if {[regexp {^fakeram: bit [0-9]+ stuck at 1 in (\S+)} $line -> path]} {
    lappend injected $path
  }
  if {[regexp {^INFO BIST mask ffffffff: status fail ([0-9a-f]+)} $line -> fails]} {
    set full_run $fails
  }
}
set errors [lsearch -all -inline -regexp $lines {^ERROR|^%Error|Assertion failed}]
if {[llength $errors]} {
  fail "[llength $errors] errors in $log_path, the first: [lindex $errors 0]"
}
if {$verdict ne "BENCH PASS"} {
  fail "$log_path has no BENCH PASS"
}

# THE FAULTY MACRO ALONE
if {[llength $injected] != 1} {
  fail "the fault went into [llength $injected] macros, not one: $injected"
}
set path [lindex $injected 0]
if {[string first $fault $path] < 0} {
  fail "the fault named $fault went into $path"
}
# The path may go on into a block inside the model (unnamedblk1)
set bit ""
dict for {macro index} $macro_bits {
  set at [string first ".$macro" $path]
  if {$at >= 0 && [string index $path [expr {$at + 1 + [string length $macro]}]] in {"" .}} {
    set bit $index
  }
}
if {$bit eq ""} {
  fail "$path is no macro of $bist_path"
}
if {$full_run eq ""} {
  fail "no BIST run on all 32 macros in $log_path"
}
set expected [format %08x [expr {1 << $bit}]]
if {$full_run ne $expected} {
  fail "the run on all macros reports fails $full_run, but $bist_path puts $path at mask bit $bit ($expected)"
}
puts "PASS $fault: fails $full_run, mask bit $bit alone, which $bist_path gives to $path"
