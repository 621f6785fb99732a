# The clock of one slice copy arrives late, as if the top's tree had left that slice pin out of its
# balance: every cell arc that the copy's clock port drives is given 170 ps.
set late_slice {g_slice[3].u_slice}
set late_delay 170
set edited 0
set port [get_pins $late_slice/clk]
set pins [$port connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {![$pin is_leaf] || ![$pin is_load] || [string first "$late_slice/" [get_full_name $pin]] != 0} continue
  foreach edge [get_timing_edges -from $pin] {
    set_assigned_delay -cell -from $pin -to [$edge to_pin] $late_delay
    puts "EDIT [get_full_name $pin] -> [get_full_name [$edge to_pin]]: $late_delay ps"
    incr edited
  }
}
$pins finish
if {!$edited} {
  error "no cell arc is driven from $late_slice/clk"
}
