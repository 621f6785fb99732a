source flow/emb_slice/corners.tcl
source flow/emb_slice/procs.tcl
set build $::env(EMB_BUILD)
read_db $build/place.odb
read_sdc constraints/emb_slice/func.sdc
source flow/common/rc.tcl

free_test_ports

# ROUTING LAYERS
set_routing_layers -signal M2-M6 -clock M4-M6

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M6, and M5's 19 ohm/um
# is closer to what it gets.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the fakerams on a macro tree of their own, clocked well ahead of the
# registers that feed them, which costs hold buffers on every SRAM input. They come off the clock for
# the build and go onto the register tree after it.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# SCAN LATCHES OFF THE TREE
# The chains are stitched again on the built tree, so the lockup latches of the placement stage come
# off the clock to keep the tree from clustering and balancing them.
set scan_latches 0
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]] && [string match scan_lockup_* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    incr scan_latches
  }
}
puts "$scan_latches scan lockup latches taken off the clock net"

# CLOCK TREE
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_$kit_tag \
  -buf_list BUFx12f_ASAP7_75t_$kit_tag \
  -sink_clustering_enable \
  -repair_clock_nets

# SRAM CLOCKS ON THE REGISTER TREE
# Each fakeram is clocked from the nearest tree buffer that clocks registers straight from its own
# root, without a clock gate on the way, so that it sees the same insertion delay as those registers.
foreach {iterm root} $sram_pins {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set clocks_registers 0
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set master [[$sink getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[[$sink getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$sink getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        set clocks_registers 1
      }
    }
    if {$clocks_registers && $net ne $root} {
      lappend leaves $net
    }
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $net
          set best $distance
        }
      }
    }
  }
  if {$nearest eq ""} {
    error "no register leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $nearest
  puts [format "SRAM clock: %s on %s, driver %.1f um away" [[$iterm getInst] getName] \
    [$nearest getName] [expr {$best / 1000.0}]]
}

# SCAN CHAINS ON THE LEAF NETS
# All flops are taken leaf net by leaf net, the leaf nets in a snake of 20 um bands, and cut into 8
# equal chains. Each change of leaf net gets a DLLx1 beside the launching flop, on its leaf net.
source flow/common/scan.tcl
set dbu [$block getDbUnitsPerMicron]
lassign [unlink_chains 0 8] heads tails flops
set chains [split_even [leaf_order $flops [expr {20 * $dbu}]] 8]
lassign [relink_chains $chains 0 DLLx1_ASAP7_75t_$kit_tag $heads $tails] lengths leaves latches
puts "Slice chains on the tree: [join $lengths { }] flops, $leaves leaf nets, $latches lockup latches"
detailed_placement

# TREE REPORT
estimate_parasitics -placement
set_propagated_clock [all_clocks]
report_clock_latency -clocks clk -scenes slow
report_clock_latency -clocks clk -scenes fast

# REPAIR AGAINST THE TREE
# The SDC is read again with the tree built, so that the port budgets count from the registers' mean
# clock arrival at each corner.
set ::clock_tree_built 1
read_sdc constraints/emb_slice/func.sdc
free_test_ports
estimate_parasitics -placement
report_corners "Tree built, before repair"

# Port buffers stay, as at placement. The hold margin covers the few ps that a block's hold loses in
# flat timing and the step from estimated to extracted parasitics.
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -skip_buffer_removal
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners "Tree built, repaired"
report_cell_share

write_db $build/cts.odb
