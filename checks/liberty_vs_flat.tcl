# Liberty views against flat timing

source flow/lib/procs.tcl
source checks/flat_procs.tcl
set level [env_or LEVEL xbar_master]
set corner [env_or CORNER slow]
set views_dir [env_or VIEWS_DIR build/views]
set report_dir [env_or REPORT_DIR build/checks/liberty]
set label "$level $corner"
set failures {}

# A view arc may differ from the flat layout by at most this much. Both sides time the same layout with the
# same timer, so a sound arc agrees to about a picosecond, and 10 ps still catches an arc that is off by a cell
# delay or by a port's 5 fF load (about 18 ps at the slow corner).
set margin_ps [env_or MARGIN_PS 10]

proc fail {message} {
  global failures label
  lappend failures $message
  puts "liberty $label: FAIL $message"
}

proc finish {} {
  global failures label
  if {[llength $failures]} {
    puts "LIBERTY CHECK FAIL $label: [llength $failures] problems"
    exit 1
  }
  puts "LIBERTY CHECK PASS $label"
  exit 0
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Collect the level's settings, and its partition's, which is read flat from its own netlist
set corners {slow typical fast}
if {$corner ni $corners} {
  fail "CORNER must be one of $corners, not $corner"
  finish
}
source flow/$level/setup.tcl
set top $top_module
set flavours [concat $map_flavours $repair_flavours]
set macro_liberty [macro_liberty_files $corner]
set typical_liberty [macro_liberty_files typical]
set partition ""
if {[info exists partition_master]} {
  set partition $partition_master
  set macro_liberty [lsearch -all -inline -not -glob $macro_liberty $partition_views/*]
  source flow/$partition/setup.tcl
  lappend flavours {*}$map_flavours {*}$repair_flavours
  lappend macro_liberty {*}[macro_liberty_files $corner]
  lappend typical_liberty {*}[macro_liberty_files typical]
}
set flavours [lsort -unique $flavours]
set macro_liberty [lsort -unique $macro_liberty]

set inputs [dict create \
  liberty [env_or LIBERTY $views_dir/$level/${level}_$corner.lib] \
  lef $views_dir/$level/$level.lef \
  netlist $views_dir/$level/$level.v \
  spef $views_dir/$level/${level}_$corner.spef \
  sdc [env_or SDC constraints/${level}_func.sdc]]
if {$partition ne ""} {
  dict set inputs partition_netlist $views_dir/$partition/$partition.v
  dict set inputs partition_spef $views_dir/$partition/${partition}_$corner.spef
}
foreach path $macro_liberty {
  dict set inputs macro_liberty_[file rootname [file tail $path]] $path
}
dict for {name path} $inputs {
  if {![file exists $path] || [file size $path] == 0} {
    fail "$name $path is missing or empty"
  }
}
if {[llength $failures]} {
  finish
}
puts "liberty $label: [dict get $inputs liberty] against $top flat, margin $margin_ps ps"

# Name the macros that have only a typical view
set typical_masters {}
if {$corner ne "typical"} {
  foreach path $macro_liberty {
    if {$path in $typical_liberty} {
      foreach {match name} [regexp -all -inline {\mcell\s*\(\s*"?([^")\s]+)} [read_text $path]] {
        lappend typical_masters $name
      }
    }
  }
}
if {[llength $typical_masters]} {
  puts "liberty $label: $typical_masters has a typical view only, so figures through it are estimates"
}

# Parse the view into its pins and their arcs
# Every line must be a group, an attribute or a closing brace. Tables are kept as an index and values, both in
# the view's units, and a table whose index is not the output load is refused.
set view_pins [dict create]
set templates [dict create]
set units [dict create]
set groups {}
set pin ""
set table ""
set number 0
set pending ""
foreach line [split [read_text [dict get $inputs liberty]] "\n"] {
  incr number
  if {[regexp {^(.*)\\\s*$} $line -> head]} {
    append pending $head
    continue
  }
  set line [string trim "$pending$line"]
  set pending ""
  if {$line eq ""} {
    continue
  }

  if {[regexp {^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$} $line -> kind name]} {
    lappend groups [list $kind $name]
    switch -- $kind {
      pin {
        set pin $name
        dict set view_pins $pin [dict create direction "" arcs {}]
      }
      timing {
        set arc [dict create related "" type combinational]
      }
      rise_constraint - cell_rise {
        set table [dict create edge rise template $name index {} values {}]
      }
      fall_constraint - cell_fall {
        set table [dict create edge fall template $name index {} values {}]
      }
    }
    continue
  }

  if {$line eq "\}"} {
    if {![llength $groups]} {
      fail "view line $number closes a group that was never opened"
      break
    }
    set kind [lindex $groups end 0]
    set groups [lrange $groups 0 end-1]
    switch -- $kind {
      pin {
        set pin ""
      }
      timing {
        if {$pin eq ""} {
          fail "view line $number closes a timing group outside a pin"
          break
        }
        set arcs [dict get $view_pins $pin arcs]
        lappend arcs $arc
        dict set view_pins $pin arcs $arcs
      }
      rise_constraint - fall_constraint - cell_rise - cell_fall {
        if {[llength [dict get $table values]] == 0} {
          fail "view line $number: a $kind table of $pin has no values"
        }
        dict set arc [dict get $table edge] $table
        set table ""
      }
    }
    continue
  }

  set group [lindex $groups end 0]
  set group_name [lindex $groups end 1]
  if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> key value]} {
    if {$group eq "pin" && $key eq "direction"} {
      dict set view_pins $pin direction $value
    } elseif {$group eq "timing" && $key in {related_pin timing_type}} {
      dict set arc [expr {$key eq "related_pin" ? "related" : "type"}] $value
    } elseif {$group eq "lu_table_template" && $key eq "variable_1"} {
      dict set templates $group_name $value
    } elseif {$group eq "library" && $key eq "time_unit"} {
      dict set units time $value
    }
    continue
  }

  if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
    if {$group eq "library" && $key eq "capacitive_load_unit"} {
      dict set units capacitance [string map {" " ""} $value]
    } elseif {$table ne "" && $key in {index_1 values}} {
      set strings [regexp -all -inline {"[^"]*"} $value]
      if {[llength $strings] != 1} {
        fail "view line $number: $key of $pin is not one list of numbers: $line"
        continue
      }
      set numbers {}
      foreach item [split [string trim [lindex $strings 0] {"}] ,] {
        set item [string trim $item]
        if {![string is double -strict $item]} {
          fail "view line $number: '$item' in $key of $pin is not a number"
          continue
        }
        lappend numbers $item
      }
      dict set table [expr {$key eq "index_1" ? "index" : "values"}] $numbers
    } elseif {$table ne "" && [string match index_* $key]} {
      fail "view line $number: a table of $pin has more than one index, which this check does not read"
    }
    continue
  }

  fail "view line $number cannot be parsed: $line"
}
if {[llength $groups] || $pending ne ""} {
  fail "view ends inside a group"
}
if {[dict size $units] != 2 || [dict get $units time] ne "1ps" || [dict get $units capacitance] ne "1,fF"} {
  fail "view units are [dict values $units], not 1ps and 1,fF"
}
if {[llength $failures]} {
  finish
}

# Check every arc's kind and the index of its tables
set arc_count 0
dict for {name pin_entry} $view_pins {
  foreach arc [dict get $pin_entry arcs] {
    incr arc_count
    set type [dict get $arc type]
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      continue
    }
    if {![regexp {^(setup|hold)_(rising|falling)$|^(rising|falling)_edge$} $type]} {
      fail "$name has a $type arc, which this check does not compare"
      continue
    }
    foreach edge {rise fall} {
      if {![dict exists $arc $edge]} {
        fail "$name $type arc has no $edge table"
        continue
      }
      set table [dict get $arc $edge]
      set index [dict get $table index]
      if {[llength $index] == 0 && [llength [dict get $table values]] == 1} {
        continue
      }
      set template [dict get $table template]
      set variable [expr {[dict exists $templates $template] ? [dict get $templates $template] : "nothing"}]
      if {[string match *_edge $type] && $variable eq "total_output_net_capacitance" \
          && [llength $index] == [llength [dict get $table values]] && [llength $index] > 1} {
        continue
      }
      fail "$name $type $edge table is indexed by $variable with [llength $index] points, which this check does not read"
    }
  }
}
puts "liberty $label: [dict size $view_pins] pins and $arc_count arcs in the view"
if {[llength $failures]} {
  finish
}

# Read a table at one load, linearly between and beyond its points as the timer does
proc table_value {table load} {
  set index [dict get $table index]
  set values [dict get $table values]
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Find the supply pins, which the view lists and the netlist does not
set supply_pins {}
set lef_pin ""
foreach line [split [read_text [dict get $inputs lef]] "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set lef_pin $name
  } elseif {$lef_pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
    lappend supply_pins $lef_pin
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $lef_pin} {
    set lef_pin ""
  }
}

# Read the cells at this corner
suppress_msg 1111
suppress_msg 1212
foreach path [liberty_files $corner $flavours] {
  read_liberty $path
}
foreach path $macro_liberty {
  read_liberty $path
}
puts "liberty $label: cells in flavours $flavours, macros from [llength $macro_liberty] files"

# Link the level, with its partitions flat
if {$partition ne ""} {
  read_verilog [dict get $inputs partition_netlist]
}
read_verilog [dict get $inputs netlist]
if {[catch {link_design $top} message]} {
  fail "link: $message"
  finish
}
lassign [unlinked_instances] leaves unlinked
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 4]"
  finish
}

# Read the parasitics, each partition copy's under its instance
proc capture_spef {path args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $path} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "read_spef $args $path: $message"
  }
  return $text
}

set copies {}
if {$partition ne ""} {
  foreach cell [get_cells -hierarchical -filter "ref_name == $partition" *] {
    lappend copies [get_full_name $cell]
  }
  if {[llength $copies] == 0} {
    fail "no instance of $partition in $top"
    finish
  }
}
set spef_messages [capture_spef [dict get $inputs spef]]
foreach copy $copies {
  append spef_messages [capture_spef [dict get $inputs partition_spef] -path $copy]
}
puts "liberty $label: $leaves leaf instances, [llength $copies] partition copies"

# Read the functional constraints without port drivers or port budgets
# The abstract session skips the drivers and write_timing_model sets the port delays aside, so a zero input delay
# on every input below stands in for the budgets. The derates go too, as in the abstract session.
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_input_delay zero_input_delay
proc set_input_delay {args} {}
rename set_output_delay {}
proc set_output_delay {args} {}
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_failed [catch {read_sdc [dict get $inputs sdc]} message]
set sdc_text [sta::redirect_string_end]
if {$sdc_failed} {
  fail "read_sdc: $message"
}
foreach line [split "$spef_messages\n$sdc_text" "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail $line
  }
}
if {[llength $failures]} {
  finish
}
unset_timing_derate

# Time a generated clock's registers on its source clock, as the abstract session does
set_aside_generated_clocks
set clock_ports {}
set launch_clock ""
foreach clock [all_clocks] {
  set_propagated_clock $clock
  foreach source [$clock sources] {
    if {[$source is_top_level_port]} {
      lappend clock_ports [get_full_name $source]
      if {$launch_clock eq ""} {
        set launch_clock $clock
      }
    }
  }
}
if {$launch_clock eq ""} {
  fail "no clock of [dict get $inputs sdc] is defined on a port"
  finish
}

# Hold the SDC's port load for the view's tables
set port_loads [dict create]
foreach port [get_ports *] {
  if {[get_property $port direction] eq "output"} {
    dict set port_loads [get_full_name $port] [expr {1e15 * [sta::port_ext_pin_cap $port max]}]
  }
}

# Launch every input at a zero delay on the first port clock
set flat [dict create]
set input_ports {}
set held_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || $name in $clock_ports} {
    continue
  }
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    lappend held_ports $name
    continue
  }
  lappend input_ports $port
}
foreach name $held_ports {
  dict set flat $name {}
}
zero_input_delay 0 -clock $launch_clock $input_ports
puts "liberty $label: [llength $input_ports] inputs launched on [get_name $launch_clock],\
  [llength $held_ports] held by case analysis ($held_ports)"

# Name a clock by its source, and find the clock edge that launched a path
proc clock_port {clock} {
  return [get_full_name [lindex [$clock sources] 0]]
}

proc launch_time {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> name mark]} {
    error "cannot read the launch clock of [$path tag]"
  }
  return [[sta::find_clock $name] time [expr {$mark eq "^" ? "rise" : "fall"}]]
}

proc estimated {path} {
  global typical_masters
  if {![llength $typical_masters]} {
    return 0
  }
  foreach pin [$path pins] {
    if {[get_name [[$pin instance] cell]] in $typical_masters} {
      return 1
    }
  }
  return 0
}

# Keep the larger figure of a key, or the smaller one with side min
proc keep {name key value flag {side max}} {
  upvar 1 $name figures
  if {![dict exists $figures $key] || ($side eq "max" ? $value > [lindex [dict get $figures $key] 0] \
                                                      : $value < [lindex [dict get $figures $key] 0])} {
    dict set figures $key [list $value $flag]
  }
}

# Measure the setup and hold constraints of each input as write_timing_model does
# The constraint of a path is its data delay less the capture clock's latency, plus the check's own margin for
# setup, and the reverse for hold. Each path group's worst path has the largest constraint of its capture edge.
set started [clock seconds]
set count 0
foreach port $input_ports {
  if {[incr count] % 200 == 0} {
    puts "liberty $label: $count of [llength $input_ports] inputs measured"
  }
  set name [get_full_name $port]
  set figures [dict create]
  dict set flat $name {}
  set ends [sta::get_fanout -from $port -endpoints_only -flat]
  if {[llength $ends] == 0} {
    continue
  }
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from $port -to $ends -path_delay min_max -group_path_count 100 \
                   -endpoint_path_count 1] {
      if {![$end is_check]} {
        continue
      }
      set side [$end min_max]
      set capture [$end target_clk_edge]
      set type [expr {$side eq "max" ? "setup" : "hold"}]_[expr {[$capture transition] eq "^" ? "rising" : "falling"}]
      set delay [expr {[$end data_arrival_time] - [launch_time [$end path]]}]
      set latency [$end target_clk_delay]
      set constraint [expr {1e12 * ($side eq "max" ? $delay - $latency : $latency - $delay) + 1e12 * [$end margin]}]
      keep figures [list [clock_port [$capture clock]] $type $edge] $constraint [estimated [$end path]]
    }
  }
  dict set flat $name $figures
}
puts "liberty $label: input constraints measured in [expr {[clock seconds] - $started}] s"

# Measure each output's clock-to-output delay, the latest and the earliest
set started [clock seconds]
set through {}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "output"} {
    continue
  }
  set name [get_full_name $port]
  set figures [dict create]
  foreach side {max min} {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_to $port -path_delay $side -unconstrained -group_path_count 1 \
                     -endpoint_path_count 4] {
        set path [$end path]
        if {[[get_property $end startpoint] is_top_level_port]} {
          lappend through "[get_full_name [get_property $end startpoint]] to $name"
          continue
        }
        regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock_name mark
        set type [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
        set delay [expr {1e12 * ([$end data_arrival_time] - [launch_time $path])}]
        keep figures [list [clock_port [sta::find_clock $clock_name]] $type $edge $side] $delay [estimated $path] $side
      }
    }
  }
  dict set flat $name $figures
}
puts "liberty $label: output delays measured in [expr {[clock seconds] - $started}] s"
foreach pair [lsort -unique $through] {
  fail "$pair is a path through the level, which this check does not compare"
}

# Compare each port's view arcs with its flat figures
set ports [dict create]
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
dict for {name pin_entry} $view_pins {
  if {![dict exists $ports $name] && $name ni $supply_pins} {
    fail "the view's pin $name is no port of the netlist"
  }
}
set lines {}
set worst [dict create]
set estimates 0
set untimed {}
dict for {name direction} $ports {
  if {$name in $clock_ports} {
    continue
  }
  if {![dict exists $view_pins $name]} {
    fail "$name is missing from the view"
    continue
  }
  if {[dict get $view_pins $name direction] ne $direction} {
    fail "$name is an $direction, and the view makes it [dict get $view_pins $name direction]"
  }
  set expected [dict get $flat $name]
  set compared {}
  set port_worst ""
  set port_early ""
  set port_estimate 0
  foreach arc [dict get $view_pins $name arcs] {
    set type [dict get $arc type]
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      continue
    }
    foreach edge {rise fall} {
      set table [dict get $arc $edge]
      set sides [expr {[string match *_edge $type] ? {max min} : {{}}}]
      foreach side $sides {
        set key [concat [list [dict get $arc related] $type $edge] $side]
        set arc_name "$type $edge"
        if {![dict exists $expected $key]} {
          fail "$name: the view's $arc_name arc from [dict get $arc related] has no flat path"
          continue
        }
        lappend compared $key
        lassign [dict get $expected $key] flat_value flag
        set view_value [table_value $table [expr {$side eq "" ? 0 : [dict get $port_loads $name]}]]
        set difference [expr {$view_value - $flat_value}]
        set port_estimate [expr {$port_estimate || $flag}]

        # The view holds the late delay alone, so the early one is reported and not judged
        if {$side eq "min"} {
          if {$port_early eq "" || $difference > $port_early} {
            set port_early $difference
          }
          continue
        }
        if {$port_worst eq "" || abs($difference) > abs([lindex $port_worst 0])} {
          set port_worst [list $difference $arc_name $view_value $flat_value]
        }
      }
    }
  }
  set missing {}
  dict for {key figure} $expected {
    if {$key ni $compared} {
      lappend missing "[lrange $key 1 2] from [lindex $key 0]"
    }
  }
  foreach arc_name [lsort -unique $missing] {
    fail "$name: no arc in the view for $arc_name"
  }
  if {$port_worst eq ""} {
    if {[dict size $expected] == 0 && $name ni $held_ports} {
      lappend untimed $name
    }
    continue
  }
  lassign $port_worst difference arc_name view_value flat_value
  set kind [expr {$direction eq "input" ? "input" : "output"}]
  set note [expr {$port_estimate ? "estimate" : ""}]
  incr estimates $port_estimate
  set early [expr {$port_early eq "" ? "" : [format %+.2f $port_early]}]
  lappend lines [format "%-24s %-6s %-18s %9.2f %9.2f %+8.2f %8s %s" $name $kind $arc_name $view_value $flat_value \
    $difference $early $note]
  if {$port_early ne "" && (![dict exists $worst early] || $port_early > [lindex [dict get $worst early] 0])} {
    dict set worst early [list $port_early $name]
  }
  if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $difference $name $arc_name $note]
  }
  if {abs($difference) > $margin_ps} {
    fail [format "%s %s differs by %+.2f ps (view %.2f, flat %.2f), beyond %s ps%s" $name $arc_name $difference \
      $view_value $flat_value $margin_ps [expr {$port_estimate ? ", estimate" : ""}]]
  }
}

# Write every port's worst difference
file mkdir $report_dir
set report $report_dir/${level}_$corner.rpt
set channel [open $report w]
puts $channel "Liberty view [dict get $inputs liberty] against the flat layout, $corner corner, margin $margin_ps ps"
puts $channel "Output arcs are read at the SDC's port load; constraints are scalar, at zero input transition."
puts $channel "The early column is the view's late delay less the earliest flat arrival, which the view does not hold."
puts $channel [format "%-24s %-6s %-18s %9s %9s %8s %8s" port kind "worst arc" view flat view-flat early]
foreach line [lsort $lines] {
  puts $channel $line
}
close $channel

foreach kind {input output} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] difference name arc_name note
    puts [format "liberty %s: %s ports, worst difference %+.2f ps at %s (%s)%s" $label $kind $difference $name \
      $arc_name [expr {$note ne "" ? ", estimate" : ""}]]
  }
}
if {[dict exists $worst early]} {
  lassign [dict get $worst early] difference name
  puts [format "liberty %s: the earliest output arrival is up to %.2f ps before the view's delay, at %s (not judged)" \
    $label $difference $name]
}
puts "liberty $label: [llength $lines] ports compared, $estimates of them through a typical-only macro (estimates),\
  see $report"
if {[llength $untimed]} {
  puts "liberty $label: untimed in this mode in both the view and the layout: $untimed"
}
finish
