# Partition clock trim applied to the routed layout

source flow/lib/setup.tcl
source flow/$block/closing.tcl
source flow/basanite_xbar/clock_procs.tcl
read_db [env_or TRIM_SOURCE $build_dir/5_route.odb]
set db_block [ord::get_db_block]
set reports $build_dir/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
if {[info exists route_layer_adjustments]} {
  dict for {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Take the chosen delay cells out and feed each driver from the chain's remaining end
global_route -start_incremental
set rerouted {}
set taken 0
set channel [open $reports/5_2_clock_trims.txt r]
while {[gets $channel line] >= 0} {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign [split $line " "] driver_name names
  if {$names eq ""} {
    continue
  }
  set driver [$db_block findInst $driver_name]
  set cells [lmap name [split $names ,] {$db_block findInst $name}]
  if {$driver eq "NULL" || "NULL" in $cells} {
    error "the trim list names $driver_name or one of $names, which the routed database does not hold"
  }
  set feed [[input_term [lindex $cells end]] getNet]
  set dropped {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $iterm disconnect
        if {$net ne $feed} {
          lappend dropped $net
        }
      }
    }
    odb::dbInst_destroy $cell
    incr taken
  }
  set input [input_term $driver]
  $input disconnect
  foreach net [lsort -unique $dropped] {
    odb::dbNet_destroy $net
  }
  $input connect $feed
  lappend rerouted $feed
}
close $channel
puts "Delay cells taken out: $taken"

# Route the changed nets again, and the nets of pins that the router found no access to before
foreach pin_name [split [env_or TRIM_REROUTE_PINS ""]] {
  if {$pin_name eq ""} {
    continue
  }
  set iterm [$db_block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on $pin_name"
  }
  lappend rerouted [$iterm getNet]
}
foreach net [lsort -unique $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Route in detail
# The router can stop on a pin of a net that was not touched (DRT-1231), and
# the session then ends. Such pins are listed in trim_reroute_pins, and their
# nets are routed again with the changed ones.
detailed_route -droute_end_iter 10 -verbose 1
write_db [env_or TRIM_OUT $build_dir/5_2_clock.odb]
