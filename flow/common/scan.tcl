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
