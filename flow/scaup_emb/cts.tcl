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
# at the island's south edge, then to the island's centre. There it splits:
# one buffer at each island corner clocks the two slices whose port corners
# meet there, and register branches clock the island (16 of them, in a
# 4 x 4 grid, since the tree builder balances small groups better), the
# channel registers by 40 um tiles, the pooled ports in four groups at the
# west edge and the east edge channel. The tree builder grows only the
# register branches.
set clock_buffer BUFx16f_ASAP7_75t_$kit_tag
set island [island_rect]
lassign $island island_left island_bottom island_right island_top
set centre_x [expr {($island_left + $island_right) / 2}]
set centre_y [expr {($island_bottom + $island_top) / 2}]
set west_edge [west_channel_edge]
set east_edge [east_channel_edge]
set inset [expr {14 * $dbu}]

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

proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

# The port drives only a buffer beside the pin. Driving the run north over
# the S slice itself, it took 119 ps at SS under the port's driver model.
set pin_box [[$block findBTerm clk] getBBox]
set pin_net [clock_buffer clk_trunk_pin $clock_buffer [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}] $root_net]
set south_net [clock_buffer clk_trunk_south $clock_buffer $centre_x [expr {$island_bottom + $inset}] $pin_net]
set centre_net [clock_buffer clk_trunk_centre $clock_buffer $centre_x $centre_y $south_net]
set corner_place [dict create \
  corner_sw [list [expr {$island_left + $inset}] [expr {$island_bottom + $inset}]] \
  corner_se [list [expr {$island_right - $inset}] [expr {$island_bottom + $inset}]] \
  corner_ne [list [expr {$island_right - $inset}] [expr {$island_top - $inset}]] \
  corner_nw [list [expr {$island_left + $inset}] [expr {$island_top - $inset}]]]
set branch_nets {}
dict for {branch location} $corner_place {
  dict set branch_nets $branch [clock_buffer clk_$branch $clock_buffer {*}$location $centre_net]
}
# Each island and channel branch starts at the centre of its sinks.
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
  dict set branch_nets $branch [clock_buffer clk_$branch $clock_buffer [expr {$sum_x / $count}] [expr {$sum_y / $count}] $centre_net]
}
set gate_box [[lindex [dict get $sinks gate] 0] getBBox]
dict set branch_nets gate [clock_buffer clk_gate $clock_buffer [$gate_box xMin] [$gate_box yMin] $centre_net]
# The pooled ports sit in four groups along the west edge, one around each
# pin group. Each group has its own feed from the
# island's west edge at the group's height and a branch at the centre of its
# sinks. One branch for all four spread its tree over the die's height and
# arrived 190 ps after the slices' registers.
set west_feeds {}
dict for {branch members} $sinks {
  if {![string match west_* $branch]} {
    continue
  }
  set sum_y 0
  foreach iterm $members {
    incr sum_y [lindex [[$iterm getInst] getLocation] 1]
  }
  set group_y [expr {$sum_y / [llength $members]}]
  set feed_y [expr {min(max($group_y, $island_bottom + $inset), $island_top - $inset)}]
  set feed [clock_buffer clk_${branch}_feed $clock_buffer [expr {$island_left + $inset}] $feed_y $centre_net]
  lappend west_feeds $feed
  dict set branch_nets $branch [clock_buffer clk_$branch $clock_buffer [expr {$west_edge / 2}] $group_y $feed]
}
set east_feed [clock_buffer clk_east_feed $clock_buffer [expr {$island_right - $inset}] [expr {$island_bottom + $inset}] $centre_net]
dict set branch_nets east [clock_buffer clk_east $clock_buffer [expr {($east_edge + [[$block getDieArea] xMax]) / 2}] [expr {$island_bottom + $inset}] $east_feed]

dict for {branch members} $sinks {
  foreach iterm $members {
    $iterm disconnect
    $iterm connect [dict get $branch_nets $branch]
  }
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
# Each register branch is delayed by a chain of buffers at its root until
# its mean arrival meets that of the slices' registers, which is the
# arrival at the slice pin plus the mean of the slice's own insertion
# delay, taken from its view. Both corners are read: the late arrival at SS
# and the early one at FF. A branch whose delay is mostly wire, such as the
# pooled ports' feeds across the west column, is relatively later at FF, so
# its count is the one with the smallest error at either corner. The port
# branches are balanced last, to the top's own registers.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
proc mean_arrival {pins side} {
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_${side}_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The slice's insertion delay from its view: the mean of its shortest and
# longest clock tree path.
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
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc delay_chain {root count master tag} {
  set block [ord::get_db_block]
  set input [$root findITerm A]
  set net [$input getNet]
  lassign [$root getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set net [clock_buffer "[$root getName]_delay_${tag}_$k" $master $x $y $net]
  }
  $input disconnect
  $input connect $net
}

# The number of delay buffers with the smallest error at either corner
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

# Arrival at SS is the late (max) one, at FF the early (min) one.
set sides {slow max fast min}
set insertion [dict create slow [slice_insertion $::env(SLICE_LIB)] fast [slice_insertion $::env(SLICE_FAST_LIB)]]
set delay_master BUFx4f_ASAP7_75t_$kit_tag
set step [dict create slow 18.0 fast [expr {18.0 * [dict get $insertion fast] / [dict get $insertion slow]}]]
set counts {}
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set wanted {}
  foreach {scene side} $sides {
    set means {}
    dict for {branch pins} $measured {
      if {![string match west_* $branch] && $branch ne "east"} {
        dict set means $branch [mean_arrival $pins $side]
      }
    }
    # The corners are first brought to the latest of them. With the west
    # lanes' strip beside them, the two west corners arrived 70 ps after the
    # east ones, and the slices' registers took that as skew.
    set corner_latest 0.0
    dict for {branch mean} $means {
      if {[string match corner_* $branch]} {
        set corner_latest [expr {max($corner_latest, $mean)}]
      }
    }
    set target [expr {$corner_latest + [dict get $insertion $scene]}]
    puts [format "balance round %d %s: slice registers at %.1f ps (pins %.1f + insertion %.1f)" $round $scene \
      $target $corner_latest [dict get $insertion $scene]]
    set early 0.0
    dict for {branch mean} $means {
      if {![string match corner_* $branch]} {
        set early [expr {min($early, $target - $mean)}]
      }
    }
    dict for {branch mean} $means {
      if {[string match corner_* $branch]} {
        dict set wanted $branch $scene [expr {$corner_latest - $mean - $early}]
      } else {
        dict set wanted $branch $scene [expr {$target - $mean - $early}]
      }
    }
  }
  dict for {branch delays} $wanted {
    set best_count [chain_length $delays $step]
    puts [format "  %-12s wants %6.1f ps at SS, %6.1f ps at FF: %d delay buffers" $branch \
      [dict get $delays slow] [dict get $delays fast] $best_count]
    if {$best_count > 0} {
      delay_chain [$block findInst clk_$branch] $best_count $delay_master $round
    }
    dict set counts $branch $best_count
  }
  legalize $areas

  # The buffer's delay at each corner is then read from the longest chain.
  # Its FF delay is about half its SS delay, where the slices' insertion
  # delay, much of it wire, keeps about two thirds.
  if {$round == 0} {
    estimate_parasitics -placement
    set longest [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set count [dict get $counts $longest]
    foreach {scene side} $sides {
      set chain_in [get_property [get_pins clk_${longest}_delay_0_0/A] arrival_${side}_rise]
      set chain_out [get_property [get_pins clk_$longest/A] arrival_${side}_rise]
      dict set step $scene [expr {($chain_out - $chain_in) / $count}]
    }
    puts [format "delay buffer from %s (%d): %.1f ps at SS, %.1f ps at FF" $longest $count \
      [dict get $step slow] [dict get $step fast]]
  }
}

# PORT BRANCHES
# The port budgets count from the mean clock arrival of the top's own
# registers, so the port branches are balanced to that mean, last. Their
# delay, like the island's, is mostly buffers and scales alike at SS and FF.
estimate_parasitics -placement
set own_pins {}
dict for {branch pins} $measured {
  if {![string match corner_* $branch]} {
    lappend own_pins {*}$pins
  }
}
set wanted {}
foreach {scene side} $sides {
  set own_mean [mean_arrival $own_pins $side]
  puts [format "port balance %s: top registers at %.1f ps" $scene $own_mean]
  foreach branch [concat [dict keys $measured west_*] east] {
    dict set wanted $branch $scene [expr {$own_mean - [mean_arrival [dict get $measured $branch] $side]}]
  }
}
dict for {branch delays} $wanted {
  set best_count [chain_length $delays $step]
  puts [format "  %-12s wants %6.1f ps at SS, %6.1f ps at FF: %d delay buffers" $branch \
    [dict get $delays slow] [dict get $delays fast] $best_count]
  if {$best_count > 0} {
    delay_chain [$block findInst clk_$branch] $best_count $delay_master port
  }
}
legalize $areas

# Each branch against the slices' registers at both corners
estimate_parasitics -placement
set corner_pins {}
dict for {branch pins} $measured {
  if {[string match corner_* $branch]} {
    lappend corner_pins {*}$pins
  }
}
foreach {scene side} $sides {
  set slices [expr {[mean_arrival $corner_pins $side] + [dict get $insertion $scene]}]
  puts [format "balanced at %s: slice registers %.1f ps, top registers %.1f ps" $scene $slices \
    [mean_arrival $own_pins $side]]
  dict for {branch pins} $measured {
    if {[string match corner_* $branch]} {
      continue
    }
    set values [lsort -real [lmap name $pins {get_property [get_pins $name] arrival_${side}_rise}]]
    set offset [expr {[mean_arrival $pins $side] - $slices}]
    puts [format "  %-12s %5d sinks, mean %+6.1f, min %7.1f, max %7.1f ps" $branch [llength $values] \
      $offset [lindex $values 0] [lindex $values end]]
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
