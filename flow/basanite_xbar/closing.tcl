# Top-level closing settings

# Clock tree below the trunk's taps, in SLVT
# In the first mapping flavour the top's registers came 200 to 300 ps after
# their taps, against the partition's own 258 ps, and were padded to that
# (runs/top_cts.rst). SLVT takes about a fifth off each stage.
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}

# The top's clock gates, which synthesis maps to the smallest ICG, drive the
# root of a tree of up to 74 registers each
set tree_clock_gate_cell ICGx2_ASAP7_75t_SL
set cts_cluster_size 24
set cts_cluster_diameter_um 40

# Clock trunk along the spine
# The trunk reaches the partitions' clock pins and is mostly M5 wire, so its
# cells are SLVT and its repeaters stand about as far apart as the wire's
# delay per micron is lowest for a BUFx16f (near 100 um).
set multiplexer_cell AO22x2_ASAP7_75t_SL
set trunk_cell BUFx16f_ASAP7_75t_SL
set partition_driver_cell BUFx16f_ASAP7_75t_SL
set trunk_segment_um 100
set tap_cell BUFx16f_ASAP7_75t_SL
set trunk_delay_cell BUFx2_ASAP7_75t_L
set gate_delay_cell BUFx2_ASAP7_75t_SL
set trunk_balance_tolerance_ps 5

# Repeaters below a generated clock's gate
set gate_repeater_cell BUFx12_ASAP7_75t_SL
set gate_repeat_um 60

# Latest a clock gate's registers may come after the gated registers' mean in their column
set gate_skew_allowance_ps 40

# The central hot spot: bins of 20 um, joined to the spine's centre, whose cells
# cover this share or more. The trunk's buffers are kept out of it.
set hot_spot_bin_um 20
set hot_spot_density 0.55

# Mean clock arrival at the partition's registers from its clk pin, by corner
# Measured by sign-off on the routed and extracted partition. The partition
# pins are tapped earlier than the top's registers by this much, so that
# registers on both sides of a partition's edge are clocked together.
set partition_clock_insertion_ps {slow 258 fast 146}

# Longest the trunk may take to the partitions' clock pins at the slow corner
set trunk_limit_ps 300

# Repair after the tree
set cts_setup_margin_ps 10
set hold_margin_ps 10
set hold_buffer_percent 20

# Routing
set route_layer_adjustment 0.25
# The layers above M2 carry no cell pins, so the detailed router needs less of
# their tracks kept back. With 0.25 on every layer the placed top overflowed by
# 46,859 at global route, and with these by 36,213, both before the shared
# partition inputs were fed from inside the spine (runs/top_congestion.rst).
set route_layer_adjustments {M3 0.15 M4 0.05 M5 0.05 M6 0.05 M7 0.05}
set route_setup_margin_ps 5

# Stop detailed routing after 24 iterations
# The first iteration alone takes an hour and leaves about 60,000 markers.
set route_end_iteration 24

# Repair setup and hold in bulk rounds
# With the clocks propagated, OpenSTA carries each register's clock path on
# its arrivals for reconvergence pessimism removal, so a full timing of the
# top takes 75 to 97 s and OpenROAD's repair, which re-times after each move,
# reached no progress report in 40 minutes (runs/top_repair.rst). The top is
# repaired in a few rounds instead, each read from one full timing. Setup
# swaps every cell on a failing path to SLVT, worst path first, up to a share
# of the cells. Hold puts delay cells ahead of each failing endpoint, as many
# as its setup slack allows.
set bulk_setup_margin_ps {cts 60 global_route 10}
set bulk_slvt_share {cts 0.22 global_route 0.27}
set bulk_setup_rounds 3
set hold_delay_cell HB4xp67_ASAP7_75t_R
set hold_delay_ps {fast 36 slow 72}
set hold_setup_floor_ps 20

# Return the stage that called the repair, from the flow script being run
proc repair_stage {} {
  set script [file rootname [file tail [info script]]]
  return [expr {$script eq "cts" ? "cts" : "global_route"}]
}

# Return whether a cell drives a clock net
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Swap the data path cells of failing setup paths to SLVT
proc bulk_setup_repair {margin_ps share rounds parasitics} {
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [flavour_counts] total fast
    set room [expr {int($share * $total) - $fast}]
    set worst [sta::worst_slack -scene slow -max]
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 200000 \
      -endpoint_path_count 1 -slack_max $margin_ps -sort_by_slack]
    puts [format "Setup round %d: WNS %.1f ps, %d endpoints below %d ps, room for %d SLVT cells" \
      $round $worst [llength $ends] $margin_ps $room]
    if {[llength $ends] == 0 || $room <= 0} {
      break
    }
    # Read every path's cells before a swap frees the timer's paths
    set candidates [dict create]
    foreach path_end $ends {
      foreach point [get_property $path_end points] {
        set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
        if {$inst ne "NULL"} {
          dict set candidates $inst 1
        }
      }
    }
    set ends {}

    set swapped 0
    foreach inst [dict keys $candidates] {
      if {$swapped >= $room} {
        break
      }
      # The port buffers are kept from repair so that none is removed, and a
      # swap keeps the buffer: on the placed top the input buffers took 46 ps
      # of the 320 ps that a slave port's ready has inside the block.
      set master [[$inst getMaster] getName]
      set port_buffer [expr {[$inst isDoNotTouch] && [regexp {^BUFx} $master]
        && [regexp {^[A-Za-z0-9_]+$} [$inst getName]]}]
      if {([$inst isDoNotTouch] && !$port_buffer) || [drives_clock $inst]} {
        continue
      }
      if {![regexp {^((?!ICG|DLL).*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        continue
      }
      if {$port_buffer} {
        unset_dont_touch [get_cells [$inst getName]]
        replace_cell [$inst getName] ${stem}SL
        set_dont_touch [get_cells [$inst getName]]
      } else {
        replace_cell [$inst getName] ${stem}SL
      }
      incr swapped
    }
    puts "Setup round $round: $swapped cells swapped to SLVT"

    # Estimate the swapped cells' nets again, or the timer reads them without wires
    estimate_parasitics $parasitics
    if {$swapped == 0} {
      break
    }
  }
  puts [format "Setup after the rounds: WNS %.1f ps, TNS %.1f ps" \
    [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max]]
}

# Return whether a path starts or ends on a generated clock
proc generated_clock_path {path_end} {
  foreach side {startpoint_clock endpoint_clock} {
    set clock [get_property $path_end $side]
    if {$clock ne "" && $clock ne "NULL" && [get_property $clock is_generated]} {
      return 1
    }
  }
  return 0
}

# Put delay buffers ahead of failing hold endpoints
# Each endpoint gets enough buffers for its worse corner, as far as its setup
# slack allows. Output ports are left to their budgets. With both corners
# loaded the timer mixes the corners in a generated clock's latency, so
# cfg_clk paths are left to a session with one corner.
proc bulk_hold_repair {margin_ps} {
  global hold_delay_cell hold_delay_ps hold_setup_floor_ps
  set needs [dict create]
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 200000 \
        -endpoint_path_count 1 -slack_max $margin_ps] {
      set pin [get_property $path_end endpoint]
      if {[get_property $pin is_port] || [generated_clock_path $path_end]} {
        continue
      }
      set name [get_full_name $pin]
      set count [expr {int(ceil(($margin_ps - [get_property $path_end slack]) / [dict get $hold_delay_ps $corner]))}]
      if {![dict exists $needs $name] || [dict get $needs $name] < $count} {
        dict set needs $name $count
      }
    }
  }
  puts [format "Hold: WNS %.1f ps fast, %.1f ps slow, %d endpoints below %d ps" \
    [sta::worst_slack -scene fast -min] [sta::worst_slack -scene slow -min] [dict size $needs] $margin_ps]

  # Read every endpoint's setup slack before a buffer changes the timing
  set setup_slacks [dict create]
  dict for {name count} $needs {
    dict set setup_slacks $name [get_property [get_pins $name] slack_max]
  }

  # Estimate the new nets from placement while inserting
  # With global-route parasitics every insertion reroutes the design
  # incrementally, which takes about a second. The stage routes the new nets
  # once, when its incremental routing ends.
  estimate_parasitics -placement

  set inserted 0
  set short 0
  set step [expr {1.1 * [dict get $hold_delay_ps slow]}]
  dict for {name count} $needs {
    set pin [get_pins $name]
    set setup_slack [dict get $setup_slacks $name]
    set allowed [expr {max(0, int(floor(($setup_slack - $hold_setup_floor_ps) / $step)))}]
    if {$allowed < $count} {
      incr short
      set count $allowed
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $hold_delay_cell -load_pins [list $pin] -location $location \
        -buffer_name hold_delay_$inserted -net_name hold_delay_net_$inserted
      incr inserted
    }
  }
  puts "Hold: $inserted delay buffers inserted, $short endpoints held short by their setup slack"
}

# Route the flow's repair calls to the bulk rounds
if {[info commands repair_timing_all] eq ""} {
  rename repair_timing repair_timing_all
  proc repair_timing {args} {
    global bulk_setup_margin_ps bulk_slvt_share bulk_setup_rounds
    set stage [repair_stage]
    # Balance the clock on the routed clock nets once, before the first round
    # of the global-route stage (flow/BLOCK/route_clock.tcl)
    set balance flow/$::block/route_clock.tcl
    if {$stage eq "global_route" && ![info exists ::routed_clock_balanced] && [file exists $balance]} {
      set ::routed_clock_balanced 1
      uplevel #0 [list source $balance]
    }
    if {"-hold" in $args} {
      bulk_hold_repair [lindex $args [expr {[lsearch $args -hold_margin] + 1}]]
    } else {
      bulk_setup_repair [dict get $bulk_setup_margin_ps $stage] [dict get $bulk_slvt_share $stage] \
        $bulk_setup_rounds [expr {$stage eq "cts" ? "-placement" : "-global_routing"}]
    }
  }
}

# Repair the design on placement estimates in the global-route stage
# The stage repairs inside an incremental global route, where every move of
# the repair on routed parasitics routes its nets again. On the converged top
# (runs/top_congestion.rst) that repair had printed no progress line after 50
# minutes. The stage repairs on the placement estimates that the placement,
# scan and tree stages repaired on, and routes the changed nets once, when its
# incremental route ends. It therefore does not see nets that the router took
# around the congestion: one of two pins 46 um apart carried 90.5 fF on its
# routed parasitics, and the stage's setup read -1,684.9 ps on them.
#
# The placement estimate reads slews low against the routed wires: on the
# routed top of c4d240c, 1,979 pins were over the 320 ps limit at SS on
# extracted parasitics (worst 473.7 ps, 1.48 times the limit), where the
# stage's repair had found 6 on its estimate. The stage therefore repairs to
# a slew margin of 30% of the limit.
set route_slew_margin_percent 30
if {[info commands repair_design_all] eq ""} {
  rename repair_design repair_design_all
  proc repair_design {args} {
    if {[file rootname [file tail [info script]]] eq "global_route"} {
      estimate_parasitics -placement
      repair_design_all -slew_margin $::route_slew_margin_percent {*}$args
      estimate_parasitics -global_routing
    } else {
      repair_design_all {*}$args
    }
  }
}

# Fill, from the widest
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
