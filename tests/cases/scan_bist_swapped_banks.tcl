# Copy of a BIST description in which the two row-buffer banks of every slice trade places.
lassign $argv source_path result_path
set input [open $source_path]
set output [open $result_path w]
while {[gets $input line] >= 0} {
  set fields [split $line]
  if {[lindex $fields 0] eq "macro"} {
    set macro [lindex $fields 5]
    set swapped [string map {u_bank0_ram u_bank1_ram u_bank1_ram u_bank0_ram} $macro]
    set line [join [lreplace $fields 5 5 $swapped]]
  }
  puts $output $line
}
close $input
close $output
