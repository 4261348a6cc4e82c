# Top-level clock trunk

source flow/basanite_xbar/clock_procs.tcl

# Follow the clock port through the clock multiplexer to the net that fans out
set root_net [[$db_block findBTerm $clock_port] getNet]
set multiplexer ""
while {true} {
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    break
  }
  set multiplexer [[lindex $loads 0] getInst]
  set root_net [output_net $multiplexer]
}
if {$multiplexer eq ""} {
  error "the clock port $clock_port drives the registers without a clock multiplexer"
}

# Make the tree's own cells available to the tree builder
foreach cell [concat $cts_root_buffer $cts_buffers] {
  unset_dont_use [get_lib_cells */$cell]
}

# Swap the multiplexer to the trunk's Vt, because every clock path starts with it
replace_cell [$multiplexer getName] [lindex [get_lib_cells */$multiplexer_cell] 0]
puts "Clock root [$root_net getName], driven by [$multiplexer getName] ([[$multiplexer getMaster] getName])"

# Find the partitions, their clock pins and the spine between the two rows
set partition_pins {}
set spine_bottom 0
set spine_top 1e12
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  lappend partition_pins $iterm
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, double([$box yMax]) / $dbu)}]
  } else {
    set spine_top [expr {min($spine_top, double([$box yMin]) / $dbu)}]
  }
}
if {[llength $partition_pins] != 8} {
  error "expected eight $partition_master clock pins on [$root_net getName], found [llength $partition_pins]"
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
puts [format "Spine from y %.2f to %.2f um, trunk at %.2f um" $spine_bottom $spine_top $spine_middle]

# Group the partition pins by column, west to east
set columns [dict create]
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  dict lappend columns [expr {int(round(double($x) / $dbu))}] $iterm
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
  error "the partition clock pins form [llength $column_x] columns, not four"
}

# Map the top's cell area over the spine in square bins
set core [$db_block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set bin_columns [expr {int(ceil(($core_right - $core_left) / $hot_spot_bin_um))}]
set bin_rows [expr {int(ceil(($spine_top - $spine_bottom) / $hot_spot_bin_um))}]
set bin_area [dict create]
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y < $spine_bottom || $y >= $spine_top} {
    continue
  }
  set key [list [expr {int(($x - $core_left) / $hot_spot_bin_um)}] [expr {int(($y - $spine_bottom) / $hot_spot_bin_um)}]]
  dict incr bin_area $key [expr {[$master getWidth] * [$master getHeight]}]
}

# Mark the central hot spot: the bins above the density limit that join the one nearest the die's centre
set bin_dbu2 [expr {(double($hot_spot_bin_um) * $dbu) ** 2}]
set dense [dict create]
dict for {key area} $bin_area {
  if {$area / $bin_dbu2 >= $hot_spot_density} {
    dict set dense $key 1
  }
}
set die [$db_block getDieArea]
set centre_column [expr {(([$die xMin] + [$die xMax]) / 2.0 / $dbu - $core_left) / $hot_spot_bin_um}]
set centre_row [expr {($spine_middle - $spine_bottom) / $hot_spot_bin_um}]
set seed ""
set seed_distance 1e12
dict for {key value} $dense {
  lassign $key column row
  set distance [expr {hypot($column + 0.5 - $centre_column, $row + 0.5 - $centre_row)}]
  if {$distance < $seed_distance} {
    set seed $key
    set seed_distance $distance
  }
}
set hot_bins [dict create]
set pending {}
if {$seed ne ""} {
  dict set hot_bins $seed 1
  set pending [list $seed]
}
while {[llength $pending] > 0} {
  set pending [lassign $pending key]
  lassign $key column row
  foreach step_x {-1 0 1} {
    foreach step_y {-1 0 1} {
      set next [list [expr {$column + $step_x}] [expr {$row + $step_y}]]
      if {[dict exists $dense $next] && ![dict exists $hot_bins $next]} {
        dict set hot_bins $next 1
        lappend pending $next
      }
    }
  }
}
# With the centre band at 40% no bin may reach the limit, and the trunk's
# buffers then stand where the trunk needs them.
if {[dict size $hot_bins] == 0} {
  puts [format "Hot spot: none, no bin of the spine has %.0f%% of its area in cells" [expr {100 * $hot_spot_density}]]
} else {
  set hot_columns {}
  dict for {key value} $hot_bins {
    lappend hot_columns [lindex $key 0]
  }
  puts [format "Hot spot: %d bins of %.0f um with %.0f%% or more in cells, from x %.1f to %.1f um" \
    [dict size $hot_bins] $hot_spot_bin_um [expr {100 * $hot_spot_density}] \
    [expr {$core_left + [tcl::mathfunc::min {*}$hot_columns] * $hot_spot_bin_um}] \
    [expr {$core_left + ([tcl::mathfunc::max {*}$hot_columns] + 1) * $hot_spot_bin_um}]]
}

# Return the nearest point to a trunk site outside the hot spot
# The search runs along the trunk first, then across the spine, bin by bin.
proc trunk_site {x y} {
  global core_left spine_bottom hot_spot_bin_um hot_bins bin_columns bin_rows
  set column [expr {int(($x - $core_left) / $hot_spot_bin_um)}]
  set row [expr {int(($y - $spine_bottom) / $hot_spot_bin_um)}]
  if {![dict exists $hot_bins [list $column $row]]} {
    return [list $x $y]
  }
  for {set step 1} {$step < $bin_columns} {incr step} {
    foreach offset [list [expr {-$step}] $step] {
      set next [expr {$column + $offset}]
      if {$next >= 0 && $next < $bin_columns && ![dict exists $hot_bins [list $next $row]]} {
        set edge [expr {$core_left + ($offset < 0 ? $next + 1 : $next) * $hot_spot_bin_um}]
        return [list [expr {$edge - ($offset < 0 ? 1.0 : -1.0)}] $y]
      }
    }
    if {$step < $bin_rows} {
      foreach offset [list [expr {-$step}] $step] {
        set next [expr {$row + $offset}]
        if {$next >= 0 && $next < $bin_rows && ![dict exists $hot_bins [list $column $next]]} {
          set edge [expr {$spine_bottom + ($offset < 0 ? $next + 1 : $next) * $hot_spot_bin_um}]
          return [list $x [expr {$edge - ($offset < 0 ? 1.0 : -1.0)}]]
        }
      }
    }
  }
  error "no site outside the hot spot near ($x, $y)"
}

# Swap every clock gate to the tree's cell
# The configuration gate drives a tree from the west end to the centre band,
# and as the kit's smallest gate its registers came 200 ps later than with
# the tree's cell, which set the target of every register.
set gate_swaps 0
foreach inst [$db_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && $master ne $tree_clock_gate_cell} {
    replace_cell [$inst getName] [lindex [get_lib_cells */$tree_clock_gate_cell] 0]
    incr gate_swaps
  }
}
puts "Clock gates swapped to $tree_clock_gate_cell: $gate_swaps"

# Take the partitions' clock pins off the root while the tree is built
foreach iterm $partition_pins {
  disconnect_pin [sta::find_net [$root_net getName]] [timer_pin $iterm]
}

# Place each generated clock's gate beside the driver of its enable
# The enable comes from a port with the master ports' budget, and the gate's
# registers stand from the west end to the centre band. Beside them, 220 um
# from the port, the gate's clock pin came 400 ps ahead of the registers'
# mean and the enable missed setup by 255 ps. Beside the port the enable's
# wire is short, and the padding ahead of the gate still brings its
# registers to the core registers.
set clock_gates {}
set clock_inputs [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      if {[get_full_name $source] eq $clock_port} {
        set core_clock [get_name $clock]
      }
      continue
    }
    set gate [sta::sta_to_db_inst [$source instance]]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $root_net} {
        dict set clock_inputs $gate $iterm
      }
    }
    if {![dict exists $clock_inputs $gate]} {
      error "the gate [$gate getName] of [get_name $clock] is not clocked from [$root_net getName]"
    }
    lappend clock_gates $gate
    set enable_driver ""
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $root_net && [$iterm getNet] ne "NULL"
          && [[$iterm getMTerm] getName] ne "SE"} {
        set enable_driver [[$iterm getNet] getFirstOutput]
      }
    }
    if {$enable_driver eq "" || $enable_driver eq "NULL"} {
      error "the gate [$gate getName] of [get_name $clock] has no driven enable"
    }
    lassign [$enable_driver getAvgXY] found x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "Clock gate %s of %s at (%.1f, %.1f) um beside its enable's driver %s" [$gate getName] \
      [get_name $clock] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [[$enable_driver getInst] getName]]
  }
}

# Place the clock multiplexer at the west end of the trunk
set row_height [expr {double([[[lindex [$db_block getRows] 0] getSite] getHeight]) / $dbu}]
set trunk_y [expr {$spine_bottom + round(($spine_middle - $spine_bottom) / $row_height) * $row_height}]
$multiplexer setLocation [expr {int($core_left * $dbu)}] [expr {int($trunk_y * $dbu)}]
$multiplexer setPlacementStatus PLACED

# Give each column a tap, which takes the registers and clock gates nearest to it
# The generated clocks' gates stay on the root, at the west end beside their
# enables' ports, and are padded to the core registers once the trees are built.
set sinks [dict create]
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] in $clock_gates} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  dict lappend sinks $nearest $iterm
}
set taps {}
for {set column 0} {$column < 4} {incr column} {
  if {![dict exists $sinks $column]} {
    error "column $column has no register to clock"
  }
  lassign [trunk_site [lindex $column_x $column] $trunk_y] x y
  set tap [trunk_buffer $root_net [dict get $sinks $column] $tap_cell clock_tap_$column $x $y]
  lappend taps $tap
  puts [format "Tap %d at (%.1f, %.1f) um: %d sinks" $column $x $y [llength [dict get $sinks $column]]]
}

# Join the taps in pairs, west to east, with a buffer midway between each pair
set trunk_cells $taps
set nodes $taps
set level 0
while {[llength $nodes] > 1} {
  set joined {}
  foreach {west east} $nodes {
    if {$east eq ""} {
      lappend joined $west
      continue
    }
    lassign [[input_term $west] getAvgXY] found west_x west_y
    lassign [[input_term $east] getAvgXY] found east_x east_y
    lassign [trunk_site [expr {($west_x + $east_x) / 2.0 / $dbu}] $trunk_y] x y
    set name clock_split_${level}_[llength $joined]
    set split [trunk_buffer $root_net [list [input_term $west] [input_term $east]] $trunk_cell $name $x $y]
    lappend joined $split
    lappend trunk_cells $split
    puts [format "Split %s at (%.1f, %.1f) um" $name $x $y]
  }
  set nodes $joined
  incr level
}

# Repeat the trunk from the multiplexer east to the first split
# The first repeater stands beside the multiplexer, which then drives no long wire.
set head [lindex $nodes 0]
lassign [[input_term $head] getAvgXY] found head_x head_y
set head_x [expr {double($head_x) / $dbu}]
set start_x [expr {$core_left + 2.0}]
set segments [expr {int(ceil(($head_x - $start_x) / $trunk_segment_um))}]
for {set segment [expr {$segments - 1}]} {$segment >= 0} {incr segment -1} {
  lassign [trunk_site [expr {$start_x + $segment * ($head_x - $start_x) / $segments}] $trunk_y] x y
  set head [trunk_buffer $root_net [list [input_term $head]] $trunk_cell clock_trunk_$segment $x $y]
  lappend trunk_cells $head
  puts [format "Trunk buffer %d at (%.1f, %.1f) um" $segment $x $y]
}
set first_repeater $head

# Hold the trunk out of the tree builder, which skips special nets and builds
# the trees below them. Without this it buffers the trunk again.
set trunk_nets [list $root_net]
foreach cell $trunk_cells {
  if {$cell ni $taps} {
    lappend trunk_nets [output_net $cell]
  }
}
foreach net $trunk_nets {
  $net setSpecial
}

# Build the trees with the generated clocks taken off, and read the constraints again after
# The tree builder times a generated clock's registers from the clock's own
# source pin, finds no arrival from the port there, and pads them as if they
# were clocked at time zero. Without the generated clocks, the core clock
# reaches those registers through their gates.
set_aside_generated_clocks

# Hold the generated clocks' gates where they were put while the trees are built
# The tree builder moves a clock gate to the centre of its registers, which
# took the configuration gate 220 um from its enable's port.
foreach gate $clock_gates {
  $gate setPlacementStatus FIRM
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter_um
foreach gate $clock_gates {
  $gate setPlacementStatus PLACED
}
foreach net $trunk_nets {
  $net clearSpecial
}
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Take in any copy of a generated clock's gate that the tree builder made
set clock_pin_name [[[dict get $clock_inputs [lindex $clock_gates 0]] getMTerm] getName]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![get_property $source is_port] && [sta::sta_to_db_inst [$source instance]] ni $clock_gates} {
      set gate [sta::sta_to_db_inst [$source instance]]
      lappend clock_gates $gate
      dict set clock_inputs $gate [$gate findITerm $clock_pin_name]
      puts "Clock gate [$gate getName] of [get_name $clock] added by the tree builder"
    }
  }
}

# Balance with the generated clocks set aside again
set_aside_generated_clocks

# Take a clock buffer out, moving its loads to its input net
proc remove_clock_buffer {inst} {
  set input [sta::find_net [[[input_term $inst] getNet] getName]]
  set output [output_net $inst]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set name [$output getName]
  foreach iterm $loads {
    disconnect_pin [sta::find_net $name] [timer_pin $iterm]
    join_pin $input [timer_pin $iterm]
  }
  delete_instance [sta::find_instance [$inst getName]]
  delete_net [sta::find_net $name]
}

# Remove the tree builder's delay buffers ahead of the trunk cells and the generated clocks' gates
# The builder balances every branch to its slowest one on the trunk itself,
# which would delay the partitions' clock pins with the top's registers. The
# branches are padded below the taps instead.
set trunk_delays {}
foreach cell $trunk_cells {
  dict set clock_inputs $cell [input_term $cell]
}
foreach cell [concat $trunk_cells $clock_gates] {
  set driver [[[dict get $clock_inputs $cell] getNet] getFirstOutput]
  while {$driver ne "NULL" && [$driver getInst] ni $trunk_cells && [$driver getInst] ne $multiplexer} {
    set inst [$driver getInst]
    lappend trunk_delays $inst
    set driver [[[input_term $inst] getNet] getFirstOutput]
  }
}
set trunk_delays [lsort -unique $trunk_delays]
foreach inst $trunk_delays {
  remove_clock_buffer $inst
}
puts "Delay buffers taken off the trunk: [llength $trunk_delays]"

# Remove the tree builder's delay buffers in the taps' trees as well
# It pads every branch to the slowest clock gate's, so one late gate sets the
# whole tree's insertion. The branches are padded to their gates' mean below.
set tree_delays {}
set pending [lmap tap $taps {output_net $tap}]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [cell_kind $inst] ne "buffer" || [output_net $inst] eq "NULL"} {
      continue
    }
    if {[string match delaybuf_* [$inst getName]]} {
      lappend tree_delays $inst
    }
    lappend pending [output_net $inst]
  }
}
foreach inst $tree_delays {
  remove_clock_buffer $inst
}
puts "Delay buffers taken out of the taps' trees: [llength $tree_delays]"

# Feed the generated clocks' gates from the first repeater, so the multiplexer drives that alone
foreach gate $clock_gates {
  set input [dict get $clock_inputs $gate]
  disconnect_pin [sta::find_net [[$input getNet] getName]] [timer_pin $input]
  join_pin [sta::find_net [[output_net $first_repeater] getName]] [timer_pin $input]
}

# Pad at and below the generated clocks' gates with SLVT delay cells
set generated_gates $clock_gates

# Repeat the long wires below the generated clocks' gates
foreach gate $clock_gates {
  set repeated 0
  foreach net [nets_below $gate] {
    incr repeated [repeat_far_loads $net $gate_repeat_um $gate_repeater_cell clock_repeater]
  }
  puts "Gate [$gate getName]: $repeated loads repeated, $repeat_count repeaters"
}

# Balance each tap's free registers and clock gates to the mean of its gated registers
# Most registers sit behind a gate. A gate whose registers come later than that
# mean by more than the allowance is fed from further up its tap's tree, as far
# as the measured arrivals there promise to bring it to the mean, and every
# early branch is then padded.
set corner [lindex $corners 0]
balance_taps $taps $corner
balance_taps $clock_gates $corner pad_branches latest

# Clock each partition through a driver of its own beside its clock pin
# The driver hangs on the tap's input, so the partition sees the trunk alone,
# and it stands at the pin, so a tap moved off the hot spot costs it nothing.
#
# A column buffer beside the tap then drives the tap and the column's two
# partition drivers, so that the split drives two short wires. Without it each
# split drove one net of about 360 um to two taps and four partition drivers,
# and on the routed top of c4d240c the partition pins came 150 ps after the
# split, where the tree stage's estimate gave 68 ps and the global-route
# stage's about 100 ps.
set partition_drivers {}
for {set column 0} {$column < 4} {incr column} {
  set tap [lindex $taps $column]
  set feed [[input_term $tap] getNet]
  set column_loads [list [input_term $tap]]
  foreach iterm [dict get $columns [lindex $column_x $column]] {
    set row [expr {[[$iterm getInst] getOrient] eq "MX" ? "south" : "north"}]
    lassign [$iterm getAvgXY] found x y
    set y [expr {$row eq "south" ? $spine_bottom + 2 * $row_height : $spine_top - 3 * $row_height}]
    lassign [trunk_site [expr {double($x) / $dbu}] $y] x y
    join_pin [sta::find_net [$feed getName]] [timer_pin $iterm]
    set driver [trunk_buffer $feed [list $iterm] $partition_driver_cell clock_partition_${column}_$row $x $y]
    lappend partition_drivers [list $iterm $driver]
    lappend column_loads [input_term $driver]
  }
  lassign [$tap getLocation] x y
  lappend trunk_cells [trunk_buffer $feed $column_loads $trunk_cell clock_column_$column \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu + $row_height}]]
}
estimate_parasitics -placement

# Report the arrival at each trunk cell's output
foreach cell [concat $multiplexer [lreverse $trunk_cells]] {
  set line [format "Trunk %-18s" [$cell getName]]
  foreach corner_name $corners {
    sta::worst_slack_cmd max
    if {[catch {append line [format " %7.1f" [clock_arrival_ps [timer_pin [output_term $cell]] $corner_name]]}]} {
      append line "       -"
    }
  }
  puts "$line ps"
}

# Measure the partition pins, which set the register target
set pin_arrivals {}
foreach entry $partition_drivers {
  lappend pin_arrivals [mean_arrival_ps [list [timer_pin [lindex $entry 0]]] $corner]
}
set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / [llength $pin_arrivals]}]
puts [format "Partition clock pins at %s before balancing: %s ps, mean %.1f ps" $corner \
  [join [lmap value $pin_arrivals {format %.1f $value}]] $pin_mean]

# Pad each tap and each generated clock's gate to the partition pins plus the partition's own insertion
# Registers on both sides of a partition's edge are then clocked together,
# even where the trunk misses its limit. A branch that is already later
# raises the target for all.
set branches {}
foreach tap $taps {
  lappend branches [list [input_term $tap] [clock_registers [output_net $tap]]]
}
foreach gate $clock_gates {
  lappend branches [list [dict get $clock_inputs $gate] [clock_registers [output_net $gate]]]
}
set insertion [dict get $partition_clock_insertion_ps $corner]
set target [expr {$pin_mean + $insertion}]
if {$pin_mean > $trunk_limit_ps} {
  puts [format "Trunk over its limit: partition clock pins at %.1f ps against %.0f ps" $pin_mean $trunk_limit_ps]
}
foreach branch $branches {
  set arrival [mean_arrival_ps [lindex $branch 1] $corner]
  puts [format "Branch %s before padding: %.1f ps" [[[lindex $branch 0] getInst] getName] $arrival]
  set target [expr {max($target, $arrival)}]
}
puts [format "Registers aim at %.1f ps at the %s corner" $target $corner]
pad_branches [lmap branch $branches {linsert $branch end $target}] $corner

# Pad the partition pins that come early against the register mean less the partition's own insertion
set target [expr {[mean_clock_arrival $core_clock $corner] - $insertion}]
puts [format "Partition clock pins aim at %.1f ps at the %s corner" $target $corner]
set branches {}
foreach entry $partition_drivers {
  lassign $entry iterm driver
  lappend branches [list [input_term $driver] [list [timer_pin $iterm]] $target]
}
pad_branches $branches $corner
puts "Delay buffers ahead of the taps, clock gates and partitions: $delay_count"

# Report the registers and the partition pins at every corner
set tap_registers [lmap tap $taps {clock_registers [output_net $tap]}]
set gate_registers [lmap gate $clock_gates {clock_registers [output_net $gate]}]
foreach corner_name $corners {
  set register_mean [mean_clock_arrival $core_clock $corner_name]
  set line [format "Registers at %s: mean %.1f ps; by tap" $corner_name $register_mean]
  foreach pins $tap_registers {
    append line [format " %.1f" [mean_arrival_ps $pins $corner_name]]
  }
  foreach gate $clock_gates pins $gate_registers {
    append line [format "; behind %s %.1f" [$gate getName] [mean_arrival_ps $pins $corner_name]]
  }
  puts $line
  set line [format "Partition clock pins at %s, register mean less insertion %.1f ps:" $corner_name \
    [expr {$register_mean - [dict get $partition_clock_insertion_ps $corner_name]}]]
  foreach entry $partition_drivers {
    append line [format " %.1f" [mean_arrival_ps [list [timer_pin [lindex $entry 0]]] $corner_name]]
  }
  puts $line
}

# Show the worst setup paths with the generated clocks back
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout} -digits 1
