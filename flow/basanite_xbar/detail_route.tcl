# Top-level detailed routing

source flow/lib/setup.tcl
source flow/$block/closing.tcl
read_db $build_dir/5_1_grt.odb
set reports $build_dir/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Route on the global guides
# The top stops after 24 iterations. Its first iteration alone takes an hour
# and leaves about 60,000 markers.
set top_route_end_iteration 24
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $top_route_end_iteration -verbose 1

# Stop on any marker the router left
set markers 0
set channel [open $reports/5_route_drc.rpt r]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $channel
puts "Router markers: $markers"

check_antennas
write_db $build_dir/5_route.odb
if {$markers > 0} {
  error "$markers routing markers remain, see $reports/5_route_drc.rpt"
}
