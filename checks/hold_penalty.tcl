# Partition hold, flat against alone

source flow/lib/procs.tcl
source checks/flat_procs.tcl
set top basanite_xbar
set partition xbar_master
set copies {u_master0 u_master1 u_master2 u_master3 u_master4 u_master5 u_master6 u_master7}
set top_out [env_or TOP_OUT build/signoff/$top]
set partition_out [env_or PARTITION_OUT build/signoff/$partition]
set step [env_or STEP alone]
set mode [env_or MODE func]
set report_dir [env_or REPORT_DIR build/checks/hold_penalty]
set label "$step $mode"
set failures {}

# Time the fast corner only, where hold is tightest
set corner fast
set signoff_corner FF

# Same allowance as flat timing for nets that the extractor may leave out
set unannotated_limit 10

# Endpoints with at most this slack alone are listed apart
set near_slack_ps 20

proc fail {message} {
  global failures label
  lappend failures $message
  puts "hold penalty $label: FAIL $message"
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

proc finish {summary} {
  global failures label
  if {[llength $failures]} {
    set count [llength $failures]
    puts "HOLD PENALTY FAIL $label: $count [expr {$count == 1 ? "problem" : "problems"}]"
    exit 1
  }
  puts "HOLD PENALTY PASS $label: $summary"
  exit 0
}

# Collect the inputs of the step
if {$step ni {alone flat} || $mode ni {func shift}} {
  fail "STEP must be alone or flat and MODE func or shift, not $step and $mode"
  finish ""
}
set alone_csv $report_dir/alone_$mode.csv
set inputs [dict create \
  partition_netlist $partition_out/layout/final.v \
  partition_spef $partition_out/parasitics/$signoff_corner.spef \
  sram_liberty $lib_dir/fakeram7_256x32.lib]
if {$step eq "alone"} {
  dict set inputs sdc constraints/${partition}_$mode.sdc
} else {
  dict set inputs top_netlist $top_out/layout/final.v
  dict set inputs top_spef $top_out/parasitics/$signoff_corner.spef
  dict set inputs sdc constraints/${top}_$mode.sdc
  dict set inputs closing flow/$partition/closing.tcl
  dict set inputs alone_csv $alone_csv
}
dict for {name path} $inputs {
  if {![file exists $path] || [file size $path] == 0} {
    fail "$name $path is missing or empty"
  }
}

# Read the partition's hold margin from its closing settings
# The settings file is sourced in an interpreter of its own so that none of its names land here.
if {$step eq "flat" && [file exists [dict get $inputs closing]]} {
  set margin_source [dict get $inputs closing]
  set settings [interp create]
  set failed [catch {$settings eval [list source $margin_source]; $settings eval {set hold_margin_ps}} hold_margin_ps]
  interp delete $settings
  if {[info exists ::env(HOLD_MARGIN_PS)] && $::env(HOLD_MARGIN_PS) ne ""} {
    set hold_margin_ps $::env(HOLD_MARGIN_PS)
    set margin_source HOLD_MARGIN_PS
    set failed 0
  }
  if {$failed} {
    fail "$margin_source sets no hold_margin_ps: $hold_margin_ps"
  } elseif {![string is double -strict $hold_margin_ps]} {
    fail "hold margin '$hold_margin_ps' from $margin_source is not a number"
  }
}

# Read the slacks of the partition timed alone
set alone_slack [dict create]
if {$step eq "flat" && [file exists $alone_csv]} {
  set channel [open $alone_csv r]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {$number == 1 && $line eq "pin,slack_ps"} {
      continue
    }
    if {![regexp {^(.+),(INF|-?[0-9]+\.[0-9]+)$} $line -> pin slack]} {
      fail "line $number of $alone_csv cannot be parsed: $line"
      break
    }
    dict set alone_slack $pin $slack
  }
  close $channel
  if {$number < 2} {
    fail "$alone_csv holds no endpoints"
  }
}
if {[llength $failures]} {
  finish ""
}
file mkdir $report_dir
if {$step eq "alone"} {
  puts "hold penalty $label: $partition alone at $signoff_corner, from $partition_out"
} else {
  puts "hold penalty $label: $top with [llength $copies] copies of $partition at $signoff_corner, from $top_out and\
    $partition_out"
  puts "hold penalty $label: [dict size $alone_slack] endpoints alone from $alone_csv"
  puts "hold penalty $label: hold margin $hold_margin_ps ps from $margin_source"
}

# Read the cells of every Vt flavour that the levels use
suppress_msg 1111
suppress_msg 1212
set levels [expr {$step eq "alone" ? [list $partition] : [list $partition $top]}]
set flavours {}
foreach level $levels {
  source flow/$level/setup.tcl
  lappend flavours {*}$map_flavours {*}$repair_flavours
}
set flavours [lsort -unique $flavours]
foreach lib [liberty_files $corner $flavours] {
  read_liberty $lib
}
read_liberty [dict get $inputs sram_liberty]
puts "hold penalty $label: cells in flavours $flavours"

# Link the partition alone, or the top with every copy flat
read_verilog [dict get $inputs partition_netlist]
if {$step eq "alone"} {
  set design $partition
} else {
  read_verilog [dict get $inputs top_netlist]
  set design $top
}
if {[catch {link_design $design} message]} {
  fail "link: $message"
  finish ""
}
if {$step eq "flat"} {
  foreach copy $copies {
    set cell [get_cells -quiet $copy]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne $partition || ![get_property $cell is_hierarchical]} {
      fail "$copy is not a linked copy of $partition"
    }
  }
}
lassign [unlinked_instances] leaves unlinked
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 4]"
}
puts "hold penalty $label: $leaves leaf instances, [llength $unlinked] of them without a Liberty cell"

# Read the parasitics, each copy's under its instance
if {$step eq "alone"} {
  read_parasitics [dict get $inputs partition_spef]
} else {
  read_parasitics [dict get $inputs top_spef]
  foreach copy $copies {
    read_parasitics [dict get $inputs partition_spef] -path $copy
  }
}
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set channel [open $report_dir/annotation_${step}_$mode.rpt w]
puts $channel $annotation
close $channel

# Count the unannotated drivers that have a load
lassign [unannotated_drivers $annotation] unannotated unloaded
if {[llength $unannotated] > $unannotated_limit} {
  fail "[llength $unannotated] loaded nets have no parasitics, more than $unannotated_limit:\
    [lrange $unannotated 0 4] (see $report_dir/annotation_${step}_$mode.rpt)"
}
puts "hold penalty $label: [llength $unannotated] loaded nets unannotated, and $unloaded drivers without a load"
if {[llength $failures]} {
  finish ""
}

# Read the mode's constraints as sign-off does, with the tree built
set ::clock_tree_built 1
set sdc_text [capture [list read_sdc [dict get $inputs sdc]]]
foreach line [split $sdc_text "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "read_sdc: $line"
  }
}
if {[llength $failures]} {
  finish ""
}
puts "hold penalty $label: [llength [all_clocks]] clocks from [dict get $inputs sdc]"
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# List the partition's hold endpoints: every register, latch, clock gate and SRAM pin that the Liberty gives a hold
# or removal check. The list comes from the cells alone, so it is the same with either set of constraints, and an
# endpoint that a constant leaves unchecked reads INF.
set checked_ports [dict create]
set endpoints {}
foreach instance [sta::network_leaf_instances] {
  set name [get_full_name $instance]
  if {$step eq "flat"} {
    set copy [lindex [split $name /] 0]
    if {$copy ni $copies} {
      continue
    }
  }
  set cell [$instance liberty_cell]
  set cell_name [get_name $cell]
  if {![dict exists $checked_ports $cell_name]} {
    set ports {}
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] in {hold removal}} {
        lappend ports [get_name [$arc_set to]]
      }
    }
    dict set checked_ports $cell_name [lsort -unique $ports]
  }
  foreach port [dict get $checked_ports $cell_name] {
    set pin [$instance find_pin $port]
    if {$pin ne "NULL"} {
      lappend endpoints $pin
    }
  }
}
if {$step eq "alone"} {
  puts "hold penalty $label: [llength $endpoints] hold endpoints"
} else {
  puts "hold penalty $label: [llength $endpoints] hold endpoints in [llength $copies] copies of $partition"
}

# Read the min slack of a pin in ps, or INF where nothing checks it
proc min_slack {pin} {
  set slack [get_property $pin slack_min]
  if {$slack ne "INF" && ![regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} $slack]} {
    fail "slack of [get_full_name $pin] reads '$slack'"
    return INF
  }
  return $slack
}

# Write a slack with three decimals, INF as it is
proc slack_text {slack} {
  if {$slack eq "INF"} {
    return INF
  }
  return [format %.3f $slack]
}

# Write every endpoint's slack alone
if {$step eq "alone"} {
  set channel [open $alone_csv w]
  puts $channel "pin,slack_ps"
  set checked 0
  set worst INF
  foreach pin $endpoints {
    set slack [min_slack $pin]
    puts $channel "[get_full_name $pin],[slack_text $slack]"
    if {$slack ne "INF"} {
      incr checked
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
  }
  close $channel
  if {$checked == 0} {
    fail "no endpoint has a hold check"
    finish ""
  }
  puts [format "hold penalty %s: %d endpoints checked, %d unchecked; worst %.1f ps at %s" $label $checked \
    [expr {[llength $endpoints] - $checked}] $worst $worst_pin]
  puts "hold penalty $label: wrote $alone_csv"
  finish [format "%d endpoints, worst %.1f ps" $checked $worst]
}

# Pair each flat endpoint with the same pin alone
set rows {}
set flat_only 0
set alone_only 0
set missing {}
set found [dict create]
set worst_flat INF
set channel [open $report_dir/flat_$mode.csv w]
puts $channel "copy,pin,alone_ps,flat_ps,penalty_ps"
foreach pin $endpoints {
  set name [get_full_name $pin]
  set copy [lindex [split $name /] 0]
  set relative [string range $name [string length $copy/] end]
  set flat [min_slack $pin]
  if {![dict exists $alone_slack $relative]} {
    lappend missing $name
    continue
  }
  dict incr found $relative
  set alone [dict get $alone_slack $relative]
  if {$flat ne "INF" && ($worst_flat eq "INF" || $flat < $worst_flat)} {
    set worst_flat $flat
    set worst_flat_pin $name
  }
  if {$alone eq "INF" || $flat eq "INF"} {
    incr flat_only [expr {$alone eq "INF" && $flat ne "INF"}]
    incr alone_only [expr {$alone ne "INF" && $flat eq "INF"}]
    puts $channel "$copy,$relative,$alone,[slack_text $flat],"
    continue
  }
  set penalty [expr {$alone - $flat}]
  lappend rows [list $penalty $flat $alone $copy $relative]
  puts $channel [format "%s,%s,%.3f,%.3f,%.3f" $copy $relative $alone $flat $penalty]
}
close $channel
puts "hold penalty $label: wrote $report_dir/flat_$mode.csv"

# Hold the two lists of endpoints to each other
if {[llength $missing]} {
  fail "[llength $missing] flat endpoints are not in $alone_csv: [lrange $missing 0 4]"
}
set unmatched {}
dict for {relative slack} $alone_slack {
  if {![dict exists $found $relative] || [dict get $found $relative] != [llength $copies]} {
    lappend unmatched $relative
  }
}
if {[llength $unmatched]} {
  fail "[llength $unmatched] endpoints of $alone_csv are not in every copy: [lrange $unmatched 0 4]"
}
if {![llength $rows]} {
  fail "no endpoint is checked both alone and flat"
  finish ""
}
puts "hold penalty $label: $flat_only endpoints checked flat only, $alone_only alone only"

# Summarize the penalties, the largest first
set rows [lsort -real -decreasing -index 0 $rows]
lassign [lindex $rows 0] largest largest_flat largest_alone largest_copy largest_pin
set lines {}
lappend lines [format "%d endpoints compared, %d copies, margin %.1f ps from %s" [llength $rows] [llength $copies] \
  $hold_margin_ps $margin_source]
lappend lines [format "worst flat slack %.1f ps at %s" $worst_flat $worst_flat_pin]
lappend lines [format "largest penalty %.1f ps at %s in %s (alone %.1f ps, flat %.1f ps)" $largest $largest_pin \
  $largest_copy $largest_alone $largest_flat]
set thresholds [lsort -real -unique [list 0 1 2 4 $hold_margin_ps]]
foreach threshold $thresholds {
  set above 0
  foreach row $rows {
    if {[lindex $row 0] <= $threshold} {
      break
    }
    incr above
  }
  lappend lines [format "penalty above %.1f ps: %d endpoints" $threshold $above]
}
foreach copy $copies {
  set copy_rows [lsearch -all -inline -exact -index 3 $rows $copy]
  if {![llength $copy_rows]} {
    continue
  }
  lassign [lindex $copy_rows 0] penalty flat alone - pin
  set worst [lindex [lsort -real -index 1 $copy_rows] 0]
  lappend lines [format "%s: largest penalty %.1f ps at %s, worst flat slack %.1f ps at %s" $copy $penalty $pin \
    [lindex $worst 1] [lindex $worst 4]]
}
foreach line $lines {
  puts "hold penalty $label: $line"
}

# List the largest penalties overall and among the endpoints near zero alone
proc table {title rows} {
  set text "$title\n"
  append text [format "%-10s %10s %10s %10s  %s\n" copy alone_ps flat_ps penalty_ps pin]
  foreach row [lrange $rows 0 19] {
    lassign $row penalty flat alone copy pin
    append text [format "%-10s %10.1f %10.1f %10.1f  %s\n" $copy $alone $flat $penalty $pin]
  }
  return $text
}
set near {}
foreach row $rows {
  if {[lindex $row 2] <= $near_slack_ps} {
    lappend near $row
  }
}
if {[llength $near]} {
  lassign [lindex $near 0] penalty flat alone copy pin
  puts [format "hold penalty %s: %d endpoints within %d ps alone; largest penalty among them %.1f ps at %s in %s\
    (alone %.1f ps, flat %.1f ps)" $label [llength $near] $near_slack_ps $penalty $pin $copy $alone $flat]
} else {
  puts "hold penalty $label: no endpoint within $near_slack_ps ps alone"
}
set report $report_dir/penalty_$mode.rpt
set channel [open $report w]
puts $channel [join $lines "\n"]
puts $channel ""
puts $channel [table "Largest penalties" $rows]
puts $channel [table "Largest penalties within $near_slack_ps ps alone" $near]
close $channel

# Report the flat paths of the largest penalty and of the worst slack
foreach name [lsort -unique [list $largest_copy/$largest_pin $worst_flat_pin]] {
  report_checks -path_delay min -to [sta::find_pin $name] -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    >> $report
}
puts "hold penalty $label: wrote $report"

# Judge the flat slack and the penalty against the margin
if {$worst_flat < 0} {
  fail [format "flat hold slack %.1f ps at %s is negative" $worst_flat $worst_flat_pin]
}
if {$largest > $hold_margin_ps} {
  fail [format "largest penalty %.1f ps at %s in %s exceeds the %.1f ps margin" $largest $largest_pin $largest_copy \
    $hold_margin_ps]
}
finish [format "worst flat %.1f ps, largest penalty %.1f ps against a %.1f ps margin" $worst_flat $largest \
  $hold_margin_ps]
