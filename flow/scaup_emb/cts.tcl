source flow/scaup_emb/corners.tcl
source flow/scaup_emb/procs.tcl
set build $::env(TOP_BUILD)
read_db $build/place.odb
read_sdc constraints/scaup_emb/func.sdc
source flow/common/rc.tcl
file mkdir $build/reports
set stage_clock [clock seconds]
free_test_ports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set areas [row_areas]

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7

# CLOCK WIRES
# The tree runs on M4 to M7, where M5's 19 ohm/um is nearer the truth than
# the platform's 51 ohm/um for clock wires.
set_wire_rc -clock -layer M5

# CLOCK TRUNK
# clk enters on the south edge and runs north over the S slice to a buffer
# in the island, then to the island's centre. There it splits:
# one buffer at each island corner clocks the two slices whose port corners
# meet there, and register branches clock the island (16 of them, in a
# 4 x 4 grid, since the tree builder balances small groups better), the
# channel registers by 40 um tiles. The edge channels are fed along the
# south edge from the buffer beside the pin. The tree builder grows only the
# register branches.
set clock_buffer BUFx16f_ASAP7_75t_$kit_tag
set island [island_rect]
lassign $island island_left island_bottom island_right island_top
set centre_x [expr {($island_left + $island_right) / 2}]
set centre_y [expr {($island_bottom + $island_top) / 2}]
set west_edge [west_channel_edge]
set east_edge [east_channel_edge]
set inset [expr {14 * $dbu}]

# SCAN LATCHES OFF THE TREE
# The lockup latches go back on the leaf net of their launching element once
# the tree is built, so the tree neither clusters nor balances them.
set scan_latches 0
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]] && [string match scan_*lockup_* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    incr scan_latches
  }
}
puts "$scan_latches scan lockup latches taken off the clock net"

# Registers in the channels between slices (lane and hub stages next to the slices' ports) are
# grouped by 40 um tiles. Mixed into the island's branches, they stretched those trees by up to
# 280 ps.
set channel_tile [expr {40 * $dbu}]
set root_net [[$block findBTerm clk] getNet]

set sinks {}
set west_sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$x < $centre_x ? "w" : "e"}]
    set level [expr {$y < $centre_y ? "s" : "n"}]
    dict lappend sinks corner_$level$side $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend sinks gate $iterm
  } elseif {$x < $west_edge} {
    lappend west_sinks [list $y $iterm]
  } elseif {$x > $east_edge} {
    dict lappend sinks east $iterm
  } elseif {$x < $island_left || $x > $island_right || $y < $island_bottom || $y > $island_top} {
    set column [expr {$x / $channel_tile}]
    set row [expr {$y / $channel_tile}]
    dict lappend sinks channel_${row}_$column $iterm
  } else {
    set column [expr {min(3, max(0, 4 * ($x - $island_left) / ($island_right - $island_left)))}]
    set row [expr {min(3, max(0, 4 * ($y - $island_bottom) / ($island_top - $island_bottom)))}]
    dict lappend sinks island_$row$column $iterm
  }
}

# The west edge channel's registers form one group per pin group, split
# where the registers leave a gap of more than 20 um. The two lanes of a
# pair stand 13 to 16 um apart and share a branch, since a scan chain runs
# through both without a lockup latch. Pairs stand 33 um or more apart.
set group 0
set previous_y {}
foreach entry [lsort -integer -index 0 $west_sinks] {
  lassign $entry y iterm
  if {$previous_y ne {} && $y - $previous_y > 20 * $dbu} {
    incr group
  }
  dict lappend sinks west_$group $iterm
  set previous_y $y
}
puts "west edge channel: [expr {$group + 1}] register groups"

# Arrival is measured at the sinks of each branch, and for the clock gates'
# branch at the registers behind the gates.
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set measured {}
dict for {branch members} $sinks {
  if {$branch ne "gate"} {
    dict set measured $branch [lmap iterm $members {pin_name $iterm}]
    continue
  }
  foreach iterm $members {
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        dict lappend measured gate [pin_name $load]
      }
    }
  }
}
dict for {branch members} $sinks {
  puts "clock branch $branch: [llength $members] sinks"
}

# The buffer is named apart from its output net. With one name for both, a
# reader of the SPEF takes the net's inner nodes (clk_trunk_centre:3) for pins
# of the buffer and drops them. The unit's skew check lost the wires of 413
# clock nets that way.
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# Repeated run from a net to a point, north or south first and then east or
# west, with a buffer every 50 um at most; the caller puts the buffer at the
# end.
proc clock_run {name net from to} {
  global clock_buffer dbu
  lassign $from x0 y0
  lassign $to x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set count [expr {int(ceil(double($length) / (50 * $dbu))) - 1}]
  for {set k 1} {$k <= $count} {incr k} {
    set distance [expr {$k * $length / ($count + 1)}]
    if {$distance <= $rise} {
      set x $x0
      set y [expr {$y1 > $y0 ? $y0 + $distance : $y0 - $distance}]
    } else {
      set x [expr {$x1 > $x0 ? $x0 + ($distance - $rise) : $x0 - ($distance - $rise)}]
      set y $y1
    }
    set net [clock_buffer ${name}_run_$k $clock_buffer $x $y $net]
  }
  return $net
}

# The port drives only a buffer beside the pin. Driving the run north over
# the S slice itself, it took 119 ps at SS under the port's driver model.
set pin_box [[$block findBTerm clk] getBBox]
set strip_y [expr {[$pin_box yMax] + 2 * $dbu}]
set pin_net [clock_buffer clk_trunk_pin $clock_buffer [$pin_box xMin] $strip_y $root_net]

# Matched runs
# No row lies between the island or the south edge strip and the west edge
# channel, so the west groups' feed crosses 220 um of slice in one wire. The
# trunk into the island and the east groups' feed along the strip get one
# unrepeated wire of the same length, and every other run is repeated. Fed
# from the island with no match, the west groups moved 110 to 125 ps against
# the slices at SS between the platform's clock wire estimate and M5's. With
# the match, the first west group and the east group move 5 ps.
set jump [expr {$island_left + 2 * $dbu - $west_edge / 2}]
set south_net [clock_buffer clk_trunk_south $clock_buffer $centre_x [expr {$strip_y + $jump}] $pin_net]
set centre_net [clock_buffer clk_trunk_centre $clock_buffer $centre_x $centre_y $south_net]
set centre [list $centre_x $centre_y]
set corner_place [dict create \
  corner_sw [list [expr {$island_left + $inset}] [expr {$island_bottom + $inset}]] \
  corner_se [list [expr {$island_right - $inset}] [expr {$island_bottom + $inset}]] \
  corner_ne [list [expr {$island_right - $inset}] [expr {$island_top - $inset}]] \
  corner_nw [list [expr {$island_left + $inset}] [expr {$island_top - $inset}]]]
set branch_nets {}
dict for {branch location} $corner_place {
  set feed [clock_run clk_$branch $centre_net $centre $location]
  dict set branch_nets $branch [clock_buffer clk_$branch $clock_buffer {*}$location $feed]
}

# Island and channel branches
# Each starts at the centre of its sinks.
dict for {branch members} $sinks {
  if {![string match island_* $branch] && ![string match channel_* $branch]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  set location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set feed [clock_run clk_$branch $centre_net $centre $location]
  dict set branch_nets $branch [clock_buffer clk_$branch $clock_buffer {*}$location $feed]
}
set gate_box [[lindex [dict get $sinks gate] 0] getBBox]
set location [list [$gate_box xMin] [$gate_box yMin]]
dict set branch_nets gate [clock_buffer clk_gate $clock_buffer {*}$location [clock_run clk_gate $centre_net $centre $location]]

# Edge channel branches
# The pooled ports sit in four groups along the west edge, one around each
# pin group, and the east edge holds one group. Each group has a branch at
# the centre of its sinks. The west groups hang on one spine that runs north
# through the west edge channel from the end of its feed. One branch for all
# four west groups spread its tree over the die's height and arrived 190 ps
# after the slices' registers.
set group_y {}
dict for {branch members} $sinks {
  if {[string match west_* $branch] || $branch eq "east"} {
    set sum_y 0
    foreach iterm $members {
      incr sum_y [lindex [[$iterm getInst] getLocation] 1]
    }
    dict set group_y $branch [expr {$sum_y / [llength $members]}]
  }
}
set pin_point [list [$pin_box xMin] $strip_y]

set east_x [expr {([[$block getDieArea] xMax] + $east_edge) / 2}]
set point [list [expr {[$pin_box xMin] + $jump}] $strip_y]
set net [clock_buffer clk_east_feed $clock_buffer {*}$point $pin_net]
set turn [list $east_x $strip_y]
set net [clock_buffer clk_east_turn $clock_buffer {*}$turn [clock_run clk_east_feed $net $point $turn]]
set location [list $east_x [dict get $group_y east]]
dict set branch_nets east [clock_buffer clk_east $clock_buffer {*}$location [clock_run clk_east_turn $net $turn $location]]

set point [list [expr {$island_left + 2 * $dbu}] $strip_y]
set net [clock_buffer clk_west_feed $clock_buffer {*}$point [clock_run clk_west_feed $pin_net $pin_point $point]]
set point [list [expr {$west_edge / 2}] $strip_y]
set net [clock_buffer clk_west_landing $clock_buffer {*}$point $net]
foreach {branch y} [lsort -stride 2 -index 1 -integer [dict filter $group_y key west_*]] {
  set location [list [expr {$west_edge / 2}] $y]
  set net [clock_run clk_${branch}_spine $net $point $location]
  dict set branch_nets $branch [clock_buffer clk_$branch $clock_buffer {*}$location $net]
  set point $location
}

dict for {branch members} $sinks {
  foreach iterm $members {
    $iterm disconnect
    $iterm connect [dict get $branch_nets $branch]
  }
}
set branch_feeds {}
dict for {branch net} $branch_nets {
  dict set branch_feeds $branch [[[$block findInst clk_${branch}_buffer] findITerm A] getNet]
}

# REGISTER BRANCHES
# The BIST controller's gated clock and the TAP clock get trees of their own.
set tree_nets [list clk_east tck]
foreach branch [concat [dict keys $sinks island_*] [dict keys $sinks channel_*] [dict keys $sinks west_*]] {
  lappend tree_nets clk_$branch
}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend tree_nets [$net getName]
    }
  }
}
puts "tree nets: $tree_nets"
# The builder's own avoidance of the slices moved some branch buffers to the
# far side of the island (146 um from their sinks, 230 ps of spread in one
# branch). The stray buffers go to the nearest row instead, in legalize.
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf BUFx12f_ASAP7_75t_$kit_tag \
  -buf_list BUFx12f_ASAP7_75t_$kit_tag \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 50 \
  -no_obstruction_aware \
  -repair_clock_nets
stage_done clock_tree

# SCAN CHAINS ON THE LEAF NETS
# The leaf clusters are walked in bands of 20 um, which gave the least scan
# wire of the bands from 10 to 80 um (run record 027).
source flow/scaup_emb/scan.tcl
restitch_top_chains 8 4 DLLx1_ASAP7_75t_$kit_tag $west_edge $east_edge [expr {20 * $dbu}]
clock_hop_latches
stage_done scan_chains

# CLOCK ROUTING RULES
# The tree builder gives every clock net a wider-spacing rule. Under
# congestion the global router drops such a rule one net at a time and
# starts its overflow iterations again after each (GRT-0273), so the global
# route ran for hours without finishing (run records 016 to 018). Every
# clock net, the trunk included, is routed with the default rule.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "clock routing rules taken off $ruled nets"
legalize $areas

# BRANCH BALANCE
# Each branch gets a chain of inverter pairs at its root. The corners' chains
# bring the slice pins to the latest of them, and every other branch meets
# the middle of the slices' register window: the arrival at the slice pins
# plus the middle of the slice's own insertion delay, taken from its view.
# Arrivals are the nominal ones, midway between early and late, as in the
# unit's skew check. With the late SS and early FF arrival, the derates put
# the top 15 ps early at SS and 11 ps late at FF against the slices.
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Nominal arrival in ps at each corner, averaged over the pins, of their
# active edge or of the one given
proc mean_arrival {pins {edge ""}} {
  sta::worst_slack_cmd max
  set sums {}
  set given $edge
  foreach name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set edge [expr {$given eq "" ? [::clock_arrival::active_edge $vertex] : $given}]
    if {$edge eq ""} {
      set edge rise
    }
    dict for {scene seconds} [dict get [::clock_arrival::at_vertex $vertex $edge] clk] {
      if {![dict exists $sums $scene]} {
        dict set sums $scene 0.0
      }
      dict set sums $scene [expr {[dict get $sums $scene] + [sta::time_sta_ui $seconds]}]
    }
  }
  return [dict map {scene sum} $sums {expr {$sum / [llength $pins]}}]
}

# Extremes of the nominal arrival in ps at each corner
proc arrival_range {pins} {
  sta::worst_slack_cmd max
  set range {}
  foreach name $pins {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      set edge rise
    }
    dict for {scene seconds} [dict get [::clock_arrival::at_vertex $vertex $edge] clk] {
      set value [sta::time_sta_ui $seconds]
      if {![dict exists $range $scene]} {
        dict set range $scene [list $value $value]
      }
      lassign [dict get $range $scene] low high
      dict set range $scene [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
    }
  }
  return $range
}

# The slice's insertion delay from its view: its shortest and longest clock
# tree path.
proc slice_insertion {view} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text]
    if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"} $text -> value]} {
      error "no $kind in $view"
    }
    lappend values $value
  }
  # A view of the placed slice has no tree: its shortest path is zero and its longest is the
  # unbuffered clock net (3,033 ps in run 018), which would delay every branch by microseconds.
  if {[lindex $values 0] <= 0.0} {
    error "$view has no clock tree (min_clock_tree_path [lindex $values 0]), so it cannot serve the top's tree"
  }
  return $values
}

# Delay chain ahead of a branch root
# The chain runs from the branch's feed through inverters 0 to 2 count - 1
# into the root, spread along the line from the feed's driver to the root. A
# shorter chain drops inverters from its end. Stacked at the root near the
# island's centre, 38 inverters were spread by the legalizer until their
# chain took 25 ps a pair at SS, against 15 ps elsewhere.
proc set_chain {branch count master} {
  set block [ord::get_db_block]
  set root [$block findInst clk_${branch}_buffer]
  set input [$root findITerm A]
  lassign [$root getLocation] x1 y1
  lassign [[[[dict get $::branch_feeds $branch] getFirstOutput] getInst] getLocation] x0 y0
  set present 0
  while {[$block findInst clk_${branch}_delay_${present}_buffer] ne "NULL"} {
    incr present
  }
  set count [expr {2 * $count}]
  $input disconnect
  for {set k $present} {$k > $count} {incr k -1} {
    set inst [$block findInst clk_${branch}_delay_[expr {$k - 1}]_buffer]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  if {$present == 0 || $count == 0} {
    set net [dict get $::branch_feeds $branch]
  } else {
    set net [$block findNet clk_${branch}_delay_[expr {min($present, $count) - 1}]]
  }
  for {set k $present} {$k < $count} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * ($k + 1) / ($count + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * ($k + 1) / ($count + 1)}]
    set net [clock_buffer clk_${branch}_delay_$k $master $x $y $net]
  }
  $input connect $net
}

# The number of inverter pairs with the smallest error at either corner
proc chain_length {delays step} {
  set best_count 0
  set best_error 1e9
  set most [expr {int(max([dict get $delays slow] / [dict get $step slow], [dict get $delays fast] / [dict get $step fast])) + 1}]
  for {set count 0} {$count <= $most} {incr count} {
    set error [expr {max(abs([dict get $delays slow] - $count * [dict get $step slow]), \
      abs([dict get $delays fast] - $count * [dict get $step fast]))}]
    if {$error < $best_error} {
      set best_count $count
      set best_error $error
    }
  }
  return $best_count
}

set insertion {}
foreach {scene view} [list slow $::env(SLICE_LIB) fast $::env(SLICE_FAST_LIB)] {
  lassign [slice_insertion $view] shortest longest
  dict set insertion $scene [expr {($shortest + $longest) / 2.0}]
  dict set slice_window $scene [list $shortest $longest]
}
# Delay by inverter pairs
# A buffer's fall takes 2 ps longer than its rise at SS, so after some 20
# delay buffers the scan lockup latches, which open on the falling edge, came
# out up to 60 ps after the flops of their branch.
set delay_master INVx2_ASAP7_75t_$kit_tag
set counts [dict map {branch pins} $measured {expr 0}]
set steps [dict map {branch pins} $measured {dict create slow 14.4 fast 7.9}]

# The goal is set once, in the first round: the slices' registers, or the
# latest branch that has no chain yet if that comes later. Raised again in
# later rounds, it chased the branches without a chain, which stay late at
# one corner as long as the chains' FF delay lags theirs, and every chain
# grew by a step each round. A chain that came out too long loses pairs in
# the next round, so that one late branch does not hold every other branch
# and the corners back. On a trial placement, island_11 came out 68 ps late at
# SS after the first round, and every other branch and corner then got three
# to five buffers more.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set means [dict map {branch pins} $measured {mean_arrival $pins}]
  set wanted {}
  foreach scene {slow fast} {
    if {$round == 0} {
      set corner_latest 0.0
      dict for {branch mean} $means {
        if {[string match corner_* $branch]} {
          set corner_latest [expr {max($corner_latest, [dict get $mean $scene])}]
        }
      }
      set target [expr {$corner_latest + [dict get $insertion $scene]}]
      set late 0.0
      dict for {branch mean} $means {
        if {![string match corner_* $branch]} {
          set late [expr {max($late, [dict get $mean $scene] - $target)}]
        }
      }
      dict set goal $scene [expr {$target + $late}]
      puts [format "balance %s: slice registers at %.1f ps (pins %.1f + insertion %.1f), goal %.1f ps" \
        $scene $target $corner_latest [dict get $insertion $scene] [dict get $goal $scene]]
    }
    dict for {branch mean} $means {
      set chained [expr {[dict get $counts $branch] * [dict get $steps $branch $scene]}]
      set aim [dict get $goal $scene]
      if {[string match corner_* $branch]} {
        set aim [expr {$aim - [dict get $insertion $scene]}]
      }
      dict set wanted $branch $scene [expr {$chained + $aim - [dict get $mean $scene]}]
    }
  }
  puts "balance round $round"
  dict for {branch delays} $wanted {
    set count [chain_length $delays [dict get $steps $branch]]
    puts [format "  %-12s wants %6.1f ps at SS, %6.1f ps at FF: %2d inverter pairs (%+d)" $branch \
      [dict get $delays slow] [dict get $delays fast] $count [expr {$count - [dict get $counts $branch]}]]
    if {$count != [dict get $counts $branch]} {
      set_chain $branch $count $delay_master
      dict set counts $branch $count
    }
  }
  legalize $areas

  # Each chain's delay a pair at each corner is then read from the chain
  # itself. Wire between its inverters makes it differ from branch to branch.
  estimate_parasitics -placement
  dict for {branch count} $counts {
    if {$count > 0} {
      set chain_in [mean_arrival [list clk_${branch}_delay_0_buffer/A] rise]
      set chain_out [mean_arrival [list clk_${branch}_buffer/A] rise]
      dict set steps $branch [dict map {scene value} $chain_out {expr {($value - [dict get $chain_in $scene]) / $count}}]
    }
  }
  puts [format "inverter pair: %s" [dict map {branch step} $steps {format "%.1f/%.1f" [dict get $step slow] [dict get $step fast]}]]
}

# Each branch against the slices' registers at both corners
estimate_parasitics -placement
set corner_pins {}
set own_pins {}
dict for {branch pins} $measured {
  if {[string match corner_* $branch]} {
    lappend corner_pins {*}$pins
  } else {
    lappend own_pins {*}$pins
  }
}
set pin_range [arrival_range $corner_pins]
set own_mean [mean_arrival $own_pins]
foreach scene {slow fast} {
  lassign [dict get $pin_range $scene] first_pin last_pin
  lassign [dict get $slice_window $scene] shortest longest
  set slices [expr {($first_pin + $last_pin) / 2 + [dict get $insertion $scene]}]
  puts [format "balanced at %s: slice pins %.1f to %.1f ps, slice registers %.1f to %.1f ps by the view, top registers mean %.1f ps" \
    $scene $first_pin $last_pin [expr {$first_pin + $shortest}] [expr {$last_pin + $longest}] [dict get $own_mean $scene]]
  dict for {branch pins} $measured {
    if {[string match corner_* $branch]} {
      continue
    }
    lassign [dict get [arrival_range $pins] $scene] low high
    puts [format "  %-12s %5d sinks, mean %+6.1f, min %7.1f, max %7.1f ps" $branch [llength $pins] \
      [expr {[dict get [mean_arrival $pins] $scene] - $slices}] $low $high]
  }
}
stage_done balance

# TREE REPORT
report_clock_latency -clocks clk -scenes slow
report_clock_latency -clocks clk -scenes fast
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# REPAIR AGAINST THE TREE
# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc constraints/scaup_emb/func.sdc
free_test_ports
estimate_parasitics -placement
report_corners "Tree built, before repair"

# Port buffers stay. The hold margin covers the step from estimated to
# extracted parasitics.
repair_design -max_wire_length 250
legalize $areas
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal
# The hold buffers (HB*xp67) give about four times a small buffer's delay in the same site count,
# which the 12 um lane bands need. The platform's *xp* rule bars them elsewhere.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -skip_buffer_removal
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
stage_done repair
legalize $areas
global_connect
check_placement -verbose
estimate_parasitics -placement
report_corners "Tree built, repaired"

write_db $build/cts.odb
