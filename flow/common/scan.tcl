# SCAN FLOP SWAP
# Yosys maps every core flop to DFFHQN. Each is replaced in place by the SDFH of the same drive and
# flavour (QN, like DFFHQN), with SE on the scan enable. SI stays open until the chains are stitched.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no SDFHx${drive} in flavour $flavour for [$inst getName]"
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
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
    $scan_inst setPlacementStatus PLACED
    lappend swapped $scan_inst
  }
  return $swapped
}

# SCAN CHAINS
# Flops are taken one clock branch (one clock net) at a time, in a snake through bands of rows within
# each branch, and the list is cut into chains of equal length (within one flop). Where a chain passes
# from one branch to another, a DLLx1 lockup latch on the launching branch's clock, open while that
# clock is low, holds the data for half a cycle against the skew between the branches.
proc snake_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A net that nothing reads any more goes, with the ties, buffers and inverters that only drove it
# (the tie-off behind the RTL's constant scan outputs).
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![regexp {^(TIE|BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

proc stitch_scan_chains {flops chain_count in_port out_port latch_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set band [expr {8 * [$site getHeight]}]

  # Branches in the order of their centres, flops in a snake within each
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
    set count [llength $insts]
    lappend centres [list [expr {$sum_y / $count / $band}] [expr {$sum_x / $count}] $clock]
  }
  set order {}
  foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
    lappend order {*}[snake_order [dict get $branches [lindex $centre 2]] $band]
  }

  # Cut into equal chains
  set total [llength $order]
  set base [expr {$total / $chain_count}]
  set extra [expr {$total % $chain_count}]
  set start 0
  set latch_cell [$db findMaster $latch_master]
  set lengths {}
  set latches 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
    lappend lengths $length

    # Scan input
    set first [lindex $members 0]
    [$first findITerm SI] connect [[$block findBTerm "${in_port}\[$chain\]"] getNet]

    # Links, with a lockup latch between branches
    set previous $first
    foreach inst [lrange $members 1 end] {
      set data [output_net $previous QN]
      set launch_clock [[$previous findITerm CLK] getNet]
      if {$launch_clock ne [[$inst findITerm CLK] getNet]} {
        set name "scan_lockup_${chain}_$latches"
        set latch [odb::dbInst_create $block $latch_cell $name]
        [$latch findITerm D] connect $data
        [$latch findITerm CLK] connect $launch_clock
        set data [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $data
        $latch setLocation {*}[$inst getLocation]
        $latch setPlacementStatus PLACED
        incr latches
      }
      [$inst findITerm SI] connect $data
      set previous $inst
    }

    # Scan output in place of the RTL's tie-off; the port buffer comes later
    set port [$block findBTerm "${out_port}\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    if {$old_net ne "NULL"} {
      remove_dead_net $old_net
    }
    $port connect [output_net $previous QN]
  }
  puts "Scan chains: [join $lengths { }] flops, $latches lockup latches, [dict size $branches] clock branches"
}

# CHAIN LINKS

# Splits a list into count parts whose lengths differ by one at most
proc split_even {items count} {
  set total [llength $items]
  set parts {}
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set length [expr {$total / $count + ($part < $total % $count ? 1 : 0)}]
    lappend parts [lrange $items $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $parts
}

# A synchronizer's first stage that would end a chain changes places with
# the flop before it.
proc sync_last {members} {
  if {[string match *sync*meta* [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
  }
  return $members
}

# Links the members from head_net on and returns the last QN net and the
# next latch number. Where two neighbours have different clock nets, a DLLx1
# on the launching flop's clock net goes between them, at the capturing flop
# or at the launching one as place says.
proc link_members {members head_net index number latch_cell place} {
  set block [ord::get_db_block]
  set previous [lindex $members 0]
  [$previous findITerm SI] connect $head_net
  foreach inst [lrange $members 1 end] {
    set data [output_net $previous QN]
    set launch_clock [[$previous findITerm CLK] getNet]
    if {$launch_clock ne [[$inst findITerm CLK] getNet]} {
      set name "scan_lockup_${index}_$number"
      set latch [odb::dbInst_create $block $latch_cell $name]
      [$latch findITerm D] connect $data
      [$latch findITerm CLK] connect $launch_clock
      set data [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $data
      set anchor [expr {$place eq "launch" ? $previous : $inst}]
      $latch setLocation {*}[$anchor getLocation]
      $latch setPlacementStatus PLACED
      incr number
    }
    [$inst findITerm SI] connect $data
    set previous $inst
  }
  return [list [output_net $previous QN] $number]
}

# CHAINS ON THE BUILT TREE
# The tree splits the clock's sinks into leaf nets, which the chains of the
# placement stage cross wherever two neighbours fall into different
# clusters. The chains are stitched again with the flops of each leaf net
# together and the leaf nets in placement order, so that a chain passes to
# another leaf net only once per cluster. Each latch stands beside its
# launching flop, which keeps the leaf net's wire inside its cluster.
proc leaf_order {flops band} {
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set row_band [expr {8 * [$site getHeight]}]
  set centres {}
  dict for {clock insts} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set size [llength $insts]
    set row [expr {$sum_y / $size / $band}]
    set x [expr {$sum_x / $size}]
    lappend centres [list $row [expr {$row % 2 ? -$x : $x}] $clock]
  }
  set order {}
  foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
    lappend order {*}[snake_order [dict get $leaves [lindex $centre 2]] $row_band]
  }
  return $order
}

# Where a chain starts: the net on its first scan input, behind the port's
# buffer
proc chain_head_net {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDF* $cell] && $pin eq "SI") || ([string match DLL* $cell] && $pin eq "D")} {
        return $net
      }
      if {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      error "scan_in\[$index\] reaches no scan input"
    }
    set net $next
  }
}

# Where a chain ends: the input of the buffers in front of its scan_out
# port, or the port itself
proc chain_tail_pin {index} {
  set tail [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set net [$tail getNet]
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $tail
    }
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }
}

# Takes chains first to first + count - 1 off their flops and removes the
# scan lockup latches. Returns the net at each chain's first scan input and
# the pin in front of its scan output, by chain index, and the scan flops.
proc unlink_chains {first count} {
  set block [ord::get_db_block]
  set heads {}
  set tails {}
  for {set index $first} {$index < $first + $count} {incr index} {
    dict set heads $index [chain_head_net $index]
    dict set tails $index [chain_tail_pin $index]
  }

  # Nets that lose their last load go with the buffers that only drove them.
  set flops {}
  set stale {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      lappend flops $inst
      set iterm [$inst findITerm SI]
    } elseif {[string match DLL* $cell] && [string match scan_lockup_* $name]} {
      dict set stale ${name}_q [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
      continue
    } else {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      dict set stale [$net getName] $net
    }
  }
  dict for {index tail} $tails {
    set net [$tail getNet]
    $tail disconnect
    dict set stale [$net getName] $net
  }
  dict for {index net} $heads {
    set stale [dict remove $stale [$net getName]]
  }
  dict for {name net} $stale {
    if {[$block findNet $name] ne "NULL"} {
      remove_dead_net $net
    }
  }
  return [list $heads $tails $flops]
}

# Links each chain from its head net to its tail pin, with a DLLx1 beside
# the launching flop wherever the leaf net changes. Returns the lengths, the
# number of leaf nets and the number of latches.
proc relink_chains {chains first latch_master heads tails} {
  set latch_cell [[ord::get_db] findMaster $latch_master]
  set lengths {}
  set latches 0
  set leaves {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [sync_last [lindex $chains $chain]]
    lappend lengths [llength $members]
    set index [expr {$first + $chain}]
    foreach inst $members {
      dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
    }
    lassign [link_members $members [dict get $heads $index] $index $latches $latch_cell launch] tail_net latches
    [dict get $tails $index] connect $tail_net
  }
  return [list $lengths [dict size $leaves] $latches]
}
