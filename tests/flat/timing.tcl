set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/scaup_emb/$mode.sdc"}]
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 5}]
file mkdir $out
set started [clock seconds]

proc step {text} {
  puts [format "FLAT %4d s  %s" [expr {[clock seconds] - $::started}] $text]
}

# LIBERTY
# One corner a session. With two corners in one session, OpenSTA either keeps only the last SPEF
# read for a corner or shares one parasitic reduction between both, which moved FF hold by 6 ps.
# Cell libraries are read first, so that the session keeps their ps and fF.
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $kit_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $kit_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The fakeram views are typical only and serve every corner.
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_liberty $kit_dir/$macro.lib
}
step "liberty read at $corner"

# NETLISTS
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design scaup_emb

set slices [get_cells -filter "ref_name == emb_slice" *]
if {![llength $slices]} {
  error "no emb_slice instance in the top netlist"
}
set slice_names [lmap slice $slices {get_full_name $slice}]

# The level of a name: the slice copy that holds it, or top
proc level_of {name} {
  set name [string map {\\ ""} $name]
  foreach slice $::slice_names {
    if {[string first "$slice/" $name] == 0} {
      return $slice
    }
  }
  return top
}

# The link leaves a cell without a view as a black box, which would time nothing inside it.
set unbound {}
set level_cells [dict create top 0]
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} continue
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unbound "[get_full_name $inst] ([get_name [$inst cell]])"
  }
  dict incr level_cells [level_of [get_full_name $inst]]
}
if {[llength $unbound]} {
  error "[llength $unbound] instances have no Liberty cell: [lrange $unbound 0 9]"
}
step "linked, [tcl::mathop::+ {*}[dict values $level_cells]] cells, [llength $slices] slices"

# PARASITICS
# Without -name every read adds to the one set of parasitics. The slice SPEF is read once for
# each placed copy.
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# Drivers without parasitics, by level. Loadless nets (dummy clock loads, unused inputs) have none, and
# a copy whose SPEF was not read shows nearly all of its drivers here.
report_parasitic_annotation -report_unannotated > $out/unannotated.txt
set unannotated [dict map {level count} $level_cells {expr 0}]
set listing [open $out/unannotated.txt]
while {[gets $listing line] >= 0} {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict incr unannotated [level_of $name]
  }
}
close $listing
set report [open $out/annotation.rpt w]
puts $report "level cells unannotated_drivers"
dict for {level cells} $level_cells {
  puts $report "LEVEL $level $cells [dict get $unannotated $level]"
}
close $report
step "parasitics read"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc

# The top's SDC leaves the SRAM derate to the slice views. Flat, the fakeram cells are timed directly,
# and their typical-only views get the slice's 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
if {[info exists ::env(FLAT_HOOK)] && $::env(FLAT_HOOK) ne ""} {
  source $::env(FLAT_HOOK)
}
step "constraints of $mode read from $sdc"
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    step "port budgets of $clock measured from $pin, the register nearest the mean arrival"
  }
}

# TIMING
set report [open $out/timing.rpt w]
puts $report "Flat timing, mode $mode, corner $corner, [llength $slices] slices, [tcl::mathop::+ {*}[dict values $level_cells]] cells"
puts $report "top: $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)"
puts $report "slice: $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF)"
puts $report "constraints: $sdc"
close $report

# Every slice pin but the clock, so that the paths found cross a slice boundary.
set boundary {}
foreach slice $slices {
  foreach pin [get_pins -of_objects $slice] {
    if {[get_name [$pin port]] ne "clk"} {
      lappend boundary $pin
    }
  }
}
step "[llength $boundary] slice pins taken as the boundary"

set checks [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]
foreach {check delay} $checks {
  sta::redirect_file_append_begin $out/timing.rpt
  puts "\n== ALL $check"
  report_checks -path_delay $delay -group_path_count $path_count \
    -format full_clock -fields {slew cap fanout} -digits 1
  puts "\n== BOUNDARY $check"
  report_checks -path_delay $delay -through $boundary -group_path_count $path_count \
    -format full_clock -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
  step "$check reported"
}

# CLOCK ARRIVALS
if {[info exists ::env(FLAT_ARRIVALS)] && $::env(FLAT_ARRIVALS)} {
  source tests/flat/arrivals.tcl
  step "clock arrivals written"
}
puts "FLAT DONE $mode $corner"
