# LIBERTY FUNCTIONS
# The models come from the Liberty files rather than the kit's Verilog. Verilator runs the kit's
# sequential UDPs without a delta cycle between stages, so one edge moves a bit through a whole chain.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set output $::env(SCAN_CELLS)
set gates {}

foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    yosys read_liberty -ignore_miss_func $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
  set sequential $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  yosys read_liberty -ignore_miss_func $sequential
  set file [open $sequential]
  lappend gates {*}[regexp -all -inline {ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+} [read $file]]
  close $file
}
yosys write_verilog -noattr $output

# CLOCK GATES
# read_liberty leaves out the integrated clock gates, which Liberty describes by a state table.
set file [open $output a]
foreach gate [lsort -unique $gates] {
  puts $file "module $gate (GCLK, ENA, SE, CLK);"
  puts $file "  output GCLK;"
  puts $file "  input ENA, SE, CLK;"
  puts $file "  reg enable_latch;"
  puts $file "  always @(CLK or ENA or SE)"
  puts $file "    if (!CLK) enable_latch = ENA | SE;"
  puts $file "  assign GCLK = CLK & enable_latch;"
  puts $file "endmodule"
}
close $file
