# Placement

source flow/lib/setup.tcl
load_stage $build_dir/2_floorplan.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Place globally, driven by timing, or in the regions of the level's plan
set global_placement_args [list -timing_driven -density $place_density]
set placement_plan flow/$block/placement_plan.tcl
if {[file exists $placement_plan]} {
  source $placement_plan
}
global_placement {*}$global_placement_args
if {[file exists $placement_plan]} {
  release_placement_plan
}

# Free the test ports that the functional constraints hold constant
# Held at 0, the scan enable's net of several thousand pins would stay
# unbuffered, and the scan paths would get no hold repair later. They are
# freed after global placement, whose own repair would chain buffers on them.
foreach port $flow_free_ports {
  unset_case_analysis [get_ports $port]
}

# Stitch the scan chains by placement
# The flops are split at the median x into one chain a half, and each chain
# runs up and down columns of the half so that it starts and ends near the
# south edge, where the scan pins are. SDFH has only QN, so every link inverts.
# The edits go through the timer's commands, which keep its graph in step.
set flops {}
foreach cell [get_cells -filter "ref_name =~ SDF*" *] {
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  lappend flops [list $cell $x $y]
}
set flops [lsort -integer -index 1 $flops]
# A level that names no chain ports to the flow, such as the top, whose chains
# pass through its partitions, is left unstitched here.
set chain_count [llength [get_ports -quiet $scan_in_port*]]
set chain_length [expr {int(ceil([llength $flops] / double(max(1, $chain_count))))}]
set column_width [expr {5 * $dbu}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set left [lindex $members 0 1]
  set right [lindex $members end 1]
  set columns [expr {max(2, 2 * int(round(($right - $left) / (2.0 * $column_width))))}]
  set pitch [expr {($right - $left + 1) / double($columns)}]
  set keyed {}
  foreach member $members {
    lassign $member cell x y
    set column [expr {min($columns - 1, int(($x - $left) / $pitch))}]
    set height [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $cell $column $height]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]

  set previous [port_net "$scan_in_port\[$chain\]"]
  foreach item $keyed {
    set cell [lindex $item 0]
    join_pin $previous [$cell find_pin SI]
    set previous [[$cell find_pin QN] net]
  }

  # Hand the chain's end to the scan output
  set output [get_ports "$scan_out_port\[$chain\]"]
  set unused [port_net [get_name $output]]
  disconnect_pin $unused $output
  join_pin $previous $output
  delete_net $unused
  puts "Scan chain $chain: [llength $keyed] flops in $columns columns"
}

# Put a buffer between every port and the logic behind it
# Sign-off asks for one at each port. Without them, eight of the partition's
# ports met flip-flops or gates directly. Timing repair would remove them as
# buffers that cost delay, so they are kept from it.
set before_ports [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before_ports [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before_ports [$inst getName]]} {
    lappend port_buffers [$inst getName]
  }
}
if {![info exists port_buffers_in_design_repair]} {
  set_dont_touch [get_cells $port_buffers]
}
puts "Port buffers: [llength $port_buffers]"

# Repair slew, capacitance, fanout and wire length
# The fanout limit makes the repair build trees for the scan enable and other
# wide nets, where slew repair alone would chain buffers 30 deep.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
if {[info exists port_buffers_in_design_repair]} {
  set_dont_touch [get_cells $port_buffers]
}

# Repair setup, with SLVT allowed from here on
foreach flavour $repair_flavours {
  unset_dont_use [get_lib_cells *_ASAP7_75t_$flavour]
}
estimate_parasitics -placement
set repair_tns_percent 100
if {[info exists place_repair_tns_percent]} {
  set repair_tns_percent $place_repair_tns_percent
}
repair_timing -setup -setup_margin $place_setup_margin_ps -skip_last_gasp -repair_tns $repair_tns_percent
detailed_placement

# Repair every endpoint again where the level asks for a second pass
if {[info exists place_second_repair_passes]} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -skip_last_gasp -repair_tns 100 -max_passes $place_second_repair_passes
  detailed_placement
}
check_placement -verbose

write_db $build_dir/3_place.odb

# Report at the slow corner with the test ports held again
foreach port $flow_free_ports {
  set_case_analysis 0 [get_ports $port]
}
estimate_parasitics -placement
set stage 3_place
source flow/lib/report.tcl
