# Global routing

source flow/lib/setup.tcl
source flow/$block/closing.tcl
load_stage $build_dir/4_cts.odb
set reports $build_dir/reports

# Read the constraints with budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
foreach port $flow_free_ports {
  unset_case_analysis [get_ports $port]
}
foreach flavour $repair_flavours {
  unset_dont_use [get_lib_cells *_ASAP7_75t_$flavour]
}

# Route globally
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
if {[info exists route_layer_adjustments]} {
  dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair on the routed parasitics and route the changes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin_ps -skip_last_gasp -repair_tns 100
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
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
check_placement -verbose

# ASAP7 states no antenna rules, so this only confirms the count
check_antennas

write_db $build_dir/5_1_grt.odb

# Report with the test ports held again
foreach port $flow_free_ports {
  set_case_analysis 0 [get_ports $port]
}
estimate_parasitics -global_routing
set stage 5_1_grt
source flow/lib/report.tcl
