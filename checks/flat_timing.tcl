# Flat timing across the levels

source flow/lib/procs.tcl
source checks/flat_procs.tcl
set top basanite_xbar
set partition xbar_master
set copies {u_master0 u_master1 u_master2 u_master3 u_master4 u_master5 u_master6 u_master7}
set top_out [env_or TOP_OUT build/signoff/$top]
set partition_out [env_or PARTITION_OUT build/signoff/$partition]
set corner [env_or CORNER slow]
set mode [env_or MODE func]
set report_dir [env_or REPORT_DIR build/checks/flat]
set label "$mode $corner"
set failures {}

# A net whose pins touch needs no wire, and the extractor may leave it out. More than this many unannotated nets
# with a load means that a SPEF does not belong to its netlist.
set unannotated_limit 10

proc fail {message} {
  global failures label
  lappend failures $message
  puts "flat $label: FAIL $message"
}

# Run a command at the global level and return what it reports
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "[lindex $command 0]: $message"
  }
  return $text
}

proc finish {} {
  global failures label
  if {[llength $failures]} {
    puts "FLAT TIMING FAIL $label: [llength $failures] problems"
    exit 1
  }
  puts "FLAT TIMING PASS $label"
  exit 0
}

# Name sign-off's corner and collect the inputs
set signoff_corners [dict create slow SS fast FF]
if {![dict exists $signoff_corners $corner] || $mode ni {func shift}} {
  fail "CORNER must be slow or fast and MODE func or shift, not $corner and $mode"
  finish
}
set signoff_corner [dict get $signoff_corners $corner]
set inputs [dict create \
  top_netlist $top_out/layout/final.v \
  partition_netlist $partition_out/layout/final.v \
  top_spef $top_out/parasitics/$signoff_corner.spef \
  partition_spef $partition_out/parasitics/$signoff_corner.spef \
  top_report $top_out/report.json \
  sdc constraints/${top}_$mode.sdc \
  sram_liberty $lib_dir/fakeram7_256x32.lib]
dict for {name path} $inputs {
  if {![file exists $path] || [file size $path] == 0} {
    fail "$name $path is missing or empty"
  }
}
if {[llength $failures]} {
  finish
}
file mkdir $report_dir
puts "flat $label: $top with [llength $copies] copies of $partition, from $top_out and $partition_out"

# Read the cells of every Vt flavour that either level uses, at this corner
suppress_msg 1111
suppress_msg 1212
set flavours {}
foreach level [list $partition $top] {
  source flow/$level/setup.tcl
  lappend flavours {*}$map_flavours {*}$repair_flavours
}
set flavours [lsort -unique $flavours]
foreach lib [liberty_files $corner $flavours] {
  read_liberty $lib
}
read_liberty [dict get $inputs sram_liberty]
puts "flat $label: cells in flavours $flavours"

# Link the top with every copy of the partition flat
read_verilog [dict get $inputs partition_netlist]
read_verilog [dict get $inputs top_netlist]
if {[catch {link_design $top} message]} {
  fail "link: $message"
  finish
}
foreach copy $copies {
  set cell [get_cells -quiet $copy]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $partition || ![get_property $cell is_hierarchical]} {
    fail "$copy is not a linked copy of $partition"
  }
}
lassign [unlinked_instances] leaves unlinked
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 4]"
}
puts "flat $label: $leaves leaf instances, [llength $unlinked] of them without a Liberty cell"

# Read the top's parasitics, then each copy's under its instance
read_parasitics [dict get $inputs top_spef]
foreach copy $copies {
  read_parasitics [dict get $inputs partition_spef] -path $copy
}
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set channel [open $report_dir/annotation_${mode}_$corner.rpt w]
puts $channel $annotation
close $channel

# Count the unannotated drivers that have a load
lassign [unannotated_drivers $annotation] unannotated unloaded
if {[llength $unannotated] > $unannotated_limit} {
  fail "[llength $unannotated] loaded nets have no parasitics, more than $unannotated_limit:\
    [lrange $unannotated 0 4] (see $report_dir/annotation_${mode}_$corner.rpt)"
}
puts "flat $label: [llength $unannotated] loaded nets unannotated, and $unloaded drivers without a load"

# Stop before timing a design that is not linked or annotated
if {[llength $failures]} {
  finish
}

# Read the mode's constraints as sign-off does, with the tree built
# at_mean_arrival now averages over the partitions' registers as well as the top's, so the port budgets count from
# a slightly different reference pin than in the top's own run.
set ::clock_tree_built 1
set sdc_text [capture [list read_sdc [dict get $inputs sdc]]]
foreach line [split $sdc_text "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "read_sdc: $line"
  }
}
if {[llength $failures]} {
  finish
}
puts "flat $label: [llength [all_clocks]] clocks from [dict get $inputs sdc]"
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Find registers without a clock and endpoints without a check
set setup_text [capture {check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks}]
set channel [open $report_dir/check_setup_${mode}_$corner.rpt w]
puts $channel $setup_text
close $channel
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: (.*)} $line -> message]} {
    fail "check_setup: $message"
  }
}

# Report setup and hold with the worst paths
set results [dict create]
foreach {side word} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set misses [sta::endpoint_violation_count $side]
  dict set results $word [list $worst $total $misses]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/${word}_${mode}_$corner.rpt
  puts [format "flat %s: %s WNS %.1f ps, TNS %.1f ps, %d endpoints miss" $label $word $worst $total $misses]
  if {$worst < 0} {
    fail [format "%s slack %.1f ps is negative (see %s)" $word $worst $report_dir/${word}_${mode}_$corner.rpt]
  }
}

# Compare with the top's own run, which times the partitions by their Liberty views
set channel [open [dict get $inputs top_report] r]
set report_text [read $channel]
close $channel
foreach word {setup hold} {
  set key ${word}_slack_${mode}_${signoff_corner}_ns
  if {![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)" $report_text -> own_worst]} {
    fail "the top's report.json has no $key"
    continue
  }
  set own_worst [expr {1000.0 * $own_worst}]
  set own_total 0.0
  set items 0
  foreach kind [list $word output_$word] {
    set start [string first "\"name\": \"$kind/$mode/$signoff_corner\"" $report_text]
    if {$start < 0} {
      continue
    }
    incr items
    regexp -start $start {"text":\s*"([^"]*)"} $report_text -> text
    if {[regexp {by ([-+0-9.eE]+) ns in all} $text -> missed]} {
      set own_total [expr {$own_total - 1000.0 * $missed}]
    }
  }
  if {$items == 0} {
    fail "the top's report.json has no $word/$mode/$signoff_corner item"
    continue
  }
  lassign [dict get $results $word] flat_worst flat_total
  puts [format "flat %s: %s WNS %.1f ps, TNS %.1f ps in the top's run; flat minus top %+.1f ps WNS, %+.1f ps TNS" \
    $label $word $own_worst $own_total [expr {$flat_worst - $own_worst}] [expr {$flat_total - $own_total}]]
}

finish
