# Partition clock trim on the routed layout

# The partition pins are padded to the registers on global routes. On the
# first GDS's extracted layout they came 20 to 150 ps later than there,
# mostly over the split nets that feed the far partition drivers, and the
# master ports of partitions 2 and 6 missed hold by 108 ps. This session
# reads the extracted wires and lists the delay cells to take out of each
# driver's chain; flow/basanite_xbar/clock_trim_apply.tcl takes them out of
# the routed database as it was and routes the changed nets again.
source flow/lib/setup.tcl
source flow/$block/closing.tcl
source flow/basanite_xbar/clock_procs.tcl
load_stage [env_or TRIM_SOURCE $build_dir/5_route.odb]
set db_block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Read the constraints and the extracted wires at each corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_clock_input.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_2_clock_input.spef
}
sta::set_crpr_enabled 0
set corner [lindex $corners 0]

# Find the core clock and the registers' mean, which the pins aim at less the partition's insertion
set core_clock ""
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    set core_clock [get_name $clock]
  }
}
set insertion [dict get $partition_clock_insertion_ps $corner]
set target [expr {[mean_clock_arrival $core_clock $corner] - $insertion}]
puts [format "Partition clock pins aim at %.1f ps at the %s corner" $target $corner]

# Walk each partition driver's chain of delay cells and choose how many to take out
# A chain cell's step is the arrival gained across it. Cells go from the
# driver's end while their steps together stay within the pin's lateness
# less half a step, so a pin is never brought early.
set channel [open $reports/5_2_clock_trims.txt w]
puts $channel "# partition driver, delay cells taken out, pin arrival before (ps), expected after (ps)"
set taken 0
foreach inst [$db_block getInsts] {
  if {![string match clock_partition_* [$inst getName]]} {
    continue
  }
  set pin ""
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $partition_master} {
      set pin [timer_pin $iterm]
    }
  }
  if {$pin eq ""} {
    error "the clock driver [$inst getName] drives no partition clock pin"
  }
  set arrival [clock_arrival_ps $pin $corner]
  set late [expr {$arrival - $target}]

  # Collect the chain, nearest the driver first
  set chain {}
  set net [[input_term $inst] getNet]
  while {true} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {![string match clock_*delay_* [$cell getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    lappend chain $cell
    set net [[input_term $cell] getNet]
  }

  # Take cells out while the pin stays late
  set removed {}
  set gained 0.0
  foreach cell $chain {
    set step [expr {[clock_arrival_ps [timer_pin [output_term $cell]] $corner] \
      - [clock_arrival_ps [timer_pin [input_term $cell]] $corner]}]
    if {$gained + $step > $late - $step / 2} {
      break
    }
    set gained [expr {$gained + $step}]
    lappend removed [$cell getName]
  }
  puts $channel "[$inst getName] [join $removed ,] [format %.1f $arrival] [format %.1f [expr {$arrival - $gained}]]"
  puts [format "%s: pin at %.1f ps, %.1f ps late, chain of %d, %d taken out for %.1f ps" [$inst getName] $arrival $late \
    [llength $chain] [llength $removed] $gained]
  incr taken [llength $removed]
}
close $channel
puts "Delay cells to take out: $taken"
