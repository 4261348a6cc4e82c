# Clock tree

source flow/lib/setup.tcl
source flow/$block/closing.tcl
load_stage $build_dir/[env_or CTS_SOURCE 3_place].odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set db_block [ord::get_db_block]

# Estimate clock wires on M5, where the tree is routed
# The platform's clock estimate of 51 ohm/um is M2's; M5 has 19.
set_wire_rc -clock -layer M5

# Take the SRAMs' clock pins off the tree
# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the flip-flops. They are hung on the register tree afterwards.
set sram_clock_pins {}
if {[info exists sram_master]} {
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_clock_pins [list $iterm [$iterm getNet]]
    disconnect_pin [sta::find_net [[$iterm getNet] getName]] [get_pins [$inst getName]/$sram_clock_pin]
  }
  puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"
}

# Buffer each scan input at its port
# The hold repair adds no buffer on a net that a port drives, and the first
# flop of a chain may sit on a late branch of the tree.
set index 0
foreach port [get_ports -quiet $scan_in_port*] {
  set pin_box [[lindex [[$db_block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  set location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu)}]]
  insert_buffer -buffer_cell $port_buffer -net [get_full_name [port_net [get_full_name $port]]] \
    -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index -location $location
  incr index
}
detailed_placement

# Build the tree
# A level with a clock plan of its own builds its trunk in flow/BLOCK/cts.tcl.
set own_clock_plan [file exists flow/$block/cts.tcl]
if {$own_clock_plan} {
  source flow/$block/cts.tcl
} else {
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter_um \
    -repair_clock_nets
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the clock gate that a clock net lies behind, or "" for a free branch
proc clock_branch_gate {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Return the mean clock arrival of the free and the gated registers, in ps
proc branch_arrivals {corner} {
  set sums [dict create free 0.0 gated 0.0]
  set counts [dict create free 0 gated 0]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      set kind [expr {[clock_branch_gate $net] eq "" ? "free" : "gated"}]
      dict set sums $kind [expr {[dict get $sums $kind] + 1e12 * [dict get $corners $corner]}]
      dict incr counts $kind
    }
  }
  set means {}
  foreach kind {free gated} {
    lappend means [expr {[dict get $sums $kind] / max(1, [dict get $counts $kind])}]
  }
  return $means
}

# Trim the tree builder's delay buffers ahead of the free registers
# The builder balances the free branch against its own estimate of the gated
# branches, and the free registers came out about 35 ps later than the gated
# ones. A delay buffer goes while the free branch stays at least half a
# buffer's delay behind, so the two means end within that half.
if {!$own_clock_plan} {
  set delay_buffers {}
  foreach inst [$db_block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[clock_branch_gate $net] ne ""} {
      continue
    }
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[string match delaybuf_* [$driver getName]]} {
        lappend delay_buffers [$driver getName]
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    break
  }
  lassign [branch_arrivals slow] free gated
  set step 15.0
  puts [format "Free registers at %.1f ps, gated at %.1f ps" $free $gated]
  foreach name $delay_buffers {
    if {$free - $gated < 0.5 * $step} {
      break
    }
    set before $free
    remove_buffers $name
    estimate_parasitics -placement
    lassign [branch_arrivals slow] free gated
    set step [expr {$before - $free}]
    puts [format "Removed %s: free registers at %.1f ps, gated at %.1f ps" $name $free $gated]
  }
}

# Hang each SRAM on a buffer of its own beside its clock pin
# The buffer is fed from the net ahead of the nearest free leaf, so the SRAM
# is clocked with its neighbours' flip-flops and its long wire is driven by
# the stronger buffer upstream.
set sram_buffer_index 0
foreach entry $sram_clock_pins {
  lassign $entry iterm root_net
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach net [$db_block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set flops 0
    foreach pin [$net getITerms] {
      if {[string match SDF* [[[$pin getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$flops == 0 || [clock_branch_gate $net] ne ""
        || [[[$driver getInst] findITerm A] getNet] eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free leaf clock buffer for [[$iterm getInst] getName]"
  }
  set feed [[[$best getInst] findITerm A] getNet]
  set name sram_clkbuf_$sram_buffer_index
  incr sram_buffer_index
  set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster $sram_clock_buffer] $name]
  set output [odb::dbNet_create $db_block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [expr {$x - 2 * [[$buffer getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName] clocked by $name from [$feed getName]"
}
detailed_placement

# Read the constraints again, with budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach port $flow_free_ports {
  unset_case_analysis [get_ports $port]
}

# Repair setup, then hold at both corners
foreach flavour $repair_flavours {
  unset_dont_use [get_lib_cells *_ASAP7_75t_$flavour]
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin_ps -skip_last_gasp -repair_tns 100
foreach flavour [lrange $map_flavours 0 1] {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_$flavour]
}
# Lift the port buffers' protection for hold repair
# The repair fails (RSZ-3009) where it would buffer a port net whose only load
# may not be touched. It never removes a buffer, so they stay all the same.
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend port_buffers [get_cells [$inst getName]]
  }
}
if {[llength $port_buffers] > 0} {
  unset_dont_touch $port_buffers
}
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}
detailed_placement
check_placement -verbose

write_db $build_dir/4_cts.odb

# Report with the test ports held again
foreach port $flow_free_ports {
  set_case_analysis 0 [get_ports $port]
}
estimate_parasitics -placement
set stage 4_cts
source flow/lib/report.tcl
tee -file $reports/4_cts_clock_setup.txt -quiet {report_clock_skew -setup -scenes slow}
tee -file $reports/4_cts_clock_hold.txt -quiet {report_clock_skew -hold -scenes fast}
