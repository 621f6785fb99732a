source flow/common/scan.tcl

# TOP SCAN FLOP SWAP
# As swap_scan_flops, but the TAP's flops stay as they are: they run on tck
# and are kept out of the chains.
proc swap_top_scan_flops {enable_port skip} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
      continue
    }
    if {[dict exists $skip [$inst getName]]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    lappend swapped $scan_inst
  }
  return $swapped
}

# TOP CHAINS
# Chains first to first + count - 1 hold the top's own flops. Each chain
# starts in the island, runs through its share of the west lanes' port
# registers and comes back, so that its ends lie away from the west edge.
# The scan inputs are timed in every mode, since the scan flop's check on
# them has no condition. Within each part the flops are taken one clock branch
# at a time in a snake through bands of rows, and a DLLx1 lockup latch sits
# where a chain changes branch. A synchronizer's first stage never ends a
# chain, because the chain's last flop then samples the scan output port
# asynchronously.
proc branch_order {flops band} {
  set branches {}
  foreach inst $flops {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {clock insts} $branches {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set size [llength $insts]
    lappend centres [list [expr {$sum_y / $size / $band}] [expr {$sum_x / $size}] $clock]
  }
  set order {}
  foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
    lappend order {*}[snake_order [dict get $branches [lindex $centre 2]] $band]
  }
  return $order
}

# Chain order from the island through a share of the west lanes and back.
# The east port registers go in the middle of the island's order, so that
# no chain jumps from the east edge to the west lanes or ends at the east
# edge.
proc top_chain_members {island east lanes count} {
  set middle [expr {[llength $island] / 2}]
  set island [concat [lrange $island 0 [expr {$middle - 1}]] $east [lrange $island $middle end]]
  set chains {}
  foreach lane_part [split_even $lanes $count] island_part [split_even $island $count] {
    set half [expr {[llength $island_part] / 2}]
    lappend chains [concat [lrange $island_part 0 [expr {$half - 1}]] $lane_part [lrange $island_part $half end]]
  }
  return $chains
}

# Splits the flops at the west and east edge channels into {island east lanes}
proc top_regions {flops west_edge east_edge} {
  set lanes {}
  set island {}
  set east {}
  foreach inst $flops {
    set x [lindex [$inst getLocation] 0]
    if {$x < $west_edge} {
      lappend lanes $inst
    } elseif {$x > $east_edge} {
      lappend east $inst
    } else {
      lappend island $inst
    }
  }
  return [list $island $east $lanes]
}

proc stitch_top_chains {flops first count latch_master west_edge east_edge} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set band [expr {8 * [$site getHeight]}]

  lassign [top_regions $flops $west_edge $east_edge] island east lanes
  set chains [top_chain_members [branch_order $island $band] [branch_order $east $band] [branch_order $lanes $band] $count]

  set latch_cell [$db findMaster $latch_master]
  set lengths {}
  set latches 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [sync_last [lindex $chains $chain]]
    lappend lengths [llength $members]
    set index [expr {$first + $chain}]
    set head_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    lassign [link_members $members $head_net $index $latches $latch_cell capture] tail_net latches

    set port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$port getNet]
    $port disconnect
    if {$old_net ne "NULL"} {
      remove_dead_net $old_net
    }
    $port connect $tail_net
  }
  puts "Top chains $first to [expr {$first + $count - 1}]: [join $lengths { }] flops, $latches lockup latches"
}

# CHAINS ON THE BUILT TREE
# The top's own chains keep the regions and order of the placement stage,
# with the flops of each leaf net together.
proc restitch_top_chains {first count latch_master west_edge east_edge band} {
  lassign [unlink_chains $first $count] heads tails flops
  lassign [top_regions $flops $west_edge $east_edge] island east lanes
  set chains [top_chain_members [leaf_order $island $band] [leaf_order $east $band] [leaf_order $lanes $band] $count]
  lassign [relink_chains $chains $first $latch_master $heads $tails] lengths leaves latches
  puts "Top chains $first to [expr {$first + $count - 1}] on the tree: [join $lengths { }] flops,\
    $leaves leaf nets, $latches lockup latches"
}

# Each latch between slices goes on the clock net of the slice that
# launches into it, found back from its data input through any buffers, and
# moves beside that slice's scan output. That net reaches the slice's pin
# about 300 ps ahead of the slice's registers, so the latch opens early
# enough for the wire to the next slice to come after it. At the next
# slice's pin, 130 to 230 um of the corner net's wire gave the latches of
# the hops between island corners up to 442 ps of clock slew at SS. The
# repair buffers of the old route to the far pin go with it.
proc clock_hop_latches {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match scan_hop_lockup_* [$inst getName]]} {
      continue
    }
    set data [$inst findITerm D]
    set net [$data getNet]
    set slice "NULL"
    while {$slice eq "NULL"} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        error "[$inst getName]: no slice drives its data input"
      }
      set source [$driver getInst]
      if {[[$source getMaster] isBlock]} {
        set slice $source
      } elseif {[regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
        set net [[$source findITerm A] getNet]
      } else {
        error "[$inst getName]: data input driven by [$source getName]"
      }
    }
    set old_net [$data getNet]
    if {$old_net ne $net} {
      $data disconnect
      $data connect $net
      remove_dead_net $old_net
    }
    set clock [$inst findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
      $clock disconnect
    }
    $clock connect [[$slice findITerm clk] getNet]
    set box [$driver getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "$moved lockup latches between slices on their launching slice's clock net, beside its scan output"
}

# UNIT CHAINS
# Unit chain i enters the first slice of the ring at its chain i and takes
# chain (i + k) mod 8 of the k-th slice. Every hop from one slice to the next
# gets a DLLx1 lockup latch on the launching slice's clock, placed at the
# next slice's scan input pin. The latch opens half a cycle after the launch,
# so the long wire from the launching slice goes before it, where the whole
# cycle is free, and not after it (-181 ps at SS in func with the latch at the
# launching slice's pin, run record 022). That latch was clocked at the
# registers' time, and the clock tree stage moves it onto the launching
# slice's own clock net and beside that slice's pin.
proc stitch_unit_chains {ring latch_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set latch_cell [$db findMaster $latch_master]
  set slice_count [llength $ring]
  set dead {}
  set latches 0
  for {set chain 0} {$chain < $slice_count} {incr chain} {
    set data [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set k 0} {$k < $slice_count} {incr k} {
      set slice [lindex $ring $k]
      set index [expr {($chain + $k) % $slice_count}]
      set scan_in [$slice findITerm "scan_in\[$index\]"]
      set old_net [$scan_in getNet]
      $scan_in disconnect
      if {$old_net ne "NULL"} {
        dict set dead [$old_net getName] $old_net
      }
      $scan_in connect $data

      set data [output_net $slice "scan_out\[$index\]"]
      if {$k == $slice_count - 1} {
        break
      }
      set name "scan_hop_lockup_${chain}_$k"
      set latch [odb::dbInst_create $block $latch_cell $name]
      [$latch findITerm D] connect $data
      [$latch findITerm CLK] connect [[$slice findITerm clk] getNet]
      set data [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $data
      set next_slice [lindex $ring [expr {$k + 1}]]
      set next_index [expr {($chain + $k + 1) % $slice_count}]
      set box [[$next_slice findITerm "scan_in\[$next_index\]"] getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      incr latches
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    if {$old_net ne "NULL"} {
      remove_dead_net $old_net
    }
    $port connect $data
  }
  dict for {name net} $dead {
    if {[$block findNet $name] ne "NULL"} {
      remove_dead_net $net
    }
  }
  puts "Unit chains 0 to [expr {$slice_count - 1}] through $slice_count slices, $latches lockup latches"
}
