# Targets outside sign-off

# Read the level's final database at the slow corner
source flow/lib/procs.tcl
set block $::env(BLOCK)
set odb_file [env_or ODB build/$block/6_final.odb]
set ::env(BUILD_DIR) build/$block
set ::env(CORNERS) slow
set failures 0
set checked 0

proc verdict {ok item limit measured} {
  global failures checked block
  incr checked
  if {!$ok} {
    incr failures
  }
  puts [format "%-5s %-14s %-26s limit %-28s measured %s" [expr {$ok ? "PASS" : "FAIL"}] $block $item $limit $measured]
}

proc finish {} {
  global failures checked
  puts "targets: $checked items, $failures failed"
  if {$failures > 0 || $checked == 0} {
    puts "TARGETS FAIL"
    exit 1
  }
  puts "TARGETS PASS"
  exit 0
}

puts "targets: $block, $odb_file"
if {![file exists $odb_file]} {
  verdict 0 database "a final database" "$odb_file is missing"
  finish
}
source flow/lib/setup.tcl
read_db $odb_file
set db_block [ord::get_db_block]
set dbu [$db_block getDefUnits]

# Count cells by Vt, leaving out macros and cells with no signal pin (taps, fill, decaps)
set counts [dict create L 0 R 0 SL 0 other 0]
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set cell_count [tcl::mathop::+ {*}[dict values $counts]]
set slvt [dict get $counts SL]
set share [expr {100.0 * $slvt / max(1, $cell_count)}]
verdict [expr {$cell_count > 0 && $share <= 28.0}] slvt_share "at most 28% of cells" \
  [format "%.1f%% (%d of %d cells)" $share $slvt $cell_count]
if {[dict get $counts other] > 0} {
  verdict 0 vt_names "every cell L, R or SL" "[dict get $counts other] cells of no known Vt"
}

# Tell whether any net carries routed wires
proc routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Time the clocks as propagated, on sign-off's parasitics where they exist
set ::clock_tree_built 0
read_sdc constraints/${block}_func.sdc
apply_design_settings
set_propagated_clock [all_clocks]
set spef [env_or SPEF build/signoff/$block/parasitics/SS.spef]
if {[file exists $spef]} {
  # Sign-off writes the divider as | where the flat names hold a slash
  set channel [open $spef r]
  set divider /
  while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $channel
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set parasitics "extracted, $spef"

  # Hold the parasitics to this database
  # A sign-off run of an older layout leaves a SPEF whose nets only partly match.
  file mkdir build/checks
  set annotation build/checks/targets_${block}_annotation.txt
  tee -quiet -file $annotation {report_parasitic_annotation}
  set channel [open $annotation r]
  set partial -1
  while {[gets $channel line] >= 0} {
    regexp {^Found (\d+) partially unannotated drivers} $line -> partial
  }
  close $channel
  verdict [expr {$partial == 0}] parasitics "every routed net annotated from $spef" \
    [expr {$partial < 0 ? "no annotation report" : "$partial drivers partly annotated"}]
} elseif {[routed]} {
  # Placement estimates read the clock wires at the platform's 51 ohm/um, so a routed layout is judged on extraction only
  verdict 0 parasitics "sign-off's extracted SS parasitics for a routed database" "$spef is missing"
  finish
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "targets: parasitics $parasitics"
sta::worst_slack_cmd max

# Return the clock latency at a pin in ps, midway between its early and late rising arrival
# The edge is the clock's first rise, so that a generated clock counts its master's latency too.
proc pin_latency {pin edge_ps} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [expr {1e12 * [$path arrival] - $edge_ps}]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# Collect the registers of each clock, without the macros
set latencies [dict create]
set largest_net 0
set largest_name ""
foreach clock [all_clocks] {
  set name [get_name $clock]
  set edge_ps [expr {1e12 * [lindex [$clock waveform] 0]}]
  set per_net [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set net [$pin net]
    if {$net ne "NULL"} {
      dict incr per_net [get_full_name $net]
    }
    set latency [pin_latency $pin $edge_ps]
    if {$latency ne ""} {
      dict set latencies $name [get_full_name $pin] $latency
    }
  }
  dict for {net count} $per_net {
    if {$count > $largest_net} {
      set largest_net $count
      set largest_name $net
    }
  }
}

# A net that still reaches more than 100 register clock pins means that no tree was built
set tree_built [expr {$largest_net > 0 && $largest_net <= 100}]
verdict $tree_built clock_tree "no clock net over 100 sinks" \
  [expr {$largest_net == 0 ? "no register is clocked" : "$largest_net register clock pins on $largest_name"}]

# Judge insertion delay and skew of each clock against the core clock's mean
# With the 5% derates each way a path loses about a tenth of the clock latency that its two ends do not share, so
# 300 ps of insertion keeps that loss near the 30 ps of setup uncertainty. The 50 ps window around the mean is the
# one sign-off gives the port registers (5% of the period), here held for every register.
set main_clock clk
set main_mean ""

# Read the partition's own insertion delay, which its targets run measured
# The top's registers are balanced to the partitions' registers, so at the top
# only the part of the tree above the partitions' clock pins counts against 300 ps.
set insertion_allowance 0.0
if {$block eq "basanite_xbar"} {
  set partition_log [env_or PARTITION_LOG build/checks/targets_xbar_master.log]
  set partition_insertion ""
  if {[file exists $partition_log]} {
    set channel [open $partition_log r]
    regexp -line {insertion/clk\s.*measured\s+([-\d.]+) ps} [read $channel] -> partition_insertion
    close $channel
  }
  if {$partition_insertion ne ""} {
    set insertion_allowance $partition_insertion
  }
}
if {[dict exists $latencies $main_clock]} {
  set values [dict values [dict get $latencies $main_clock]]
  set main_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $latencies $name] || $main_mean eq ""} {
    verdict 0 insertion/$name "at most 300 ps" "no register latency measured"
    continue
  }
  set pins [dict get $latencies $name]
  set values [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set worst_pin ""
  set worst_offset 0.0
  dict for {pin latency} $pins {
    if {abs($latency - $main_mean) >= $worst_offset} {
      set worst_offset [expr {abs($latency - $main_mean)}]
      set worst_pin $pin
    }
  }
  set untreed [expr {$tree_built ? "" : ", with no clock tree"}]
  set allowed [expr {300.0 + $insertion_allowance}]
  verdict [expr {$tree_built && $mean <= $allowed}] insertion/$name [format "at most %.0f ps, mean" $allowed] \
    [format "%.1f ps over %d registers%s" $mean [llength $values] $untreed]
  verdict [expr {$tree_built && $worst_offset <= 50.0}] skew/$name "within 50 ps of $main_clock's mean" \
    [format "%.1f ps off at %s; %.1f to %.1f ps, skew %.1f ps%s" $worst_offset $worst_pin $earliest $latest \
      [expr {$latest - $earliest}] $untreed]
}

# Balance each partition's registers to the top's
# A partition's registers see its clock pin's arrival plus the partition's own insertion delay, which its own
# targets run measured.
if {$block eq "basanite_xbar"} {
  set partitions [get_cells -quiet u_master*]
  if {$partition_insertion eq "" || $main_mean eq "" || [llength $partitions] == 0} {
    verdict 0 partition_clock "within 50 ps of clk's mean" \
      "no partition insertion in $partition_log, or no top mean, or no partition"
  } else {
    set worst_offset -1.0
    foreach partition $partitions {
      set pin [get_pins [get_full_name $partition]/clk]
      set latency [pin_latency $pin [expr {1e12 * [lindex [[get_clocks $main_clock] waveform] 0]}]]
      if {$latency eq ""} {
        set worst_offset 1e9
        set worst_text "[get_full_name $pin] has no clock arrival"
        break
      }
      set offset [expr {abs($latency + $partition_insertion - $main_mean)}]
      if {$offset > $worst_offset} {
        set worst_offset $offset
        set worst_text [format "%.1f ps off at %s (pin %.1f + partition %.1f, mean %.1f)" $offset \
          [get_full_name $pin] $latency $partition_insertion $main_mean]
      }
    }
    verdict [expr {$tree_built && $worst_offset <= 50.0}] partition_clock "within 50 ps of clk's mean" $worst_text
  }
}

# Check the bump array: a checkerboard of both rails on a 50 um pitch over the whole die
if {$block eq "basanite_xbar"} {
  set pitch 50.0
  set bump_file [env_or BUMPS build/basanite_xbar/bumps.toml]
  set die [$db_block getDieArea]
  set die_width [expr {double([$die dx]) / $dbu}]
  set die_height [expr {double([$die dy]) / $dbu}]
  if {![file exists $bump_file]} {
    verdict 0 bumps "50 um checkerboard" "$bump_file is missing"
  } else {
    # Gather each rail's feed points into pads, one pad a cluster within the pad's size
    set channel [open $bump_file r]
    set net ""
    set pads {}
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\s*(VDD|VSS)\s*=} $line -> net]} {
        continue
      }
      foreach {- x y} [regexp -all -inline {\[\s*"[^"]+"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line] {
        set found 0
        for {set index 0} {$index < [llength $pads]} {incr index} {
          lassign [lindex $pads $index] pad_net left bottom right top
          if {$pad_net eq $net && abs($x - $left) < $bump_pad_um && abs($y - $bottom) < $bump_pad_um} {
            lset pads $index [list $net [expr {min($left, $x)}] [expr {min($bottom, $y)}] \
              [expr {max($right, $x)}] [expr {max($top, $y)}]]
            set found 1
            break
          }
        }
        if {!$found} {
          lappend pads [list $net $x $y $x $y]
        }
      }
    }
    close $channel
    set pads [lmap pad $pads {
      lassign $pad net left bottom right top
      list $net [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
    }]
    if {![llength $pads]} {
      lappend pads [list none 0.0 0.0]
    }

    # Place each pad on the grid from the lowest pad, then check the pitch, the coverage and the alternation
    # The feed points of one pad lie on its own rail's straps, whose centre stands a strap or two off the bump's,
    # so a pad may sit up to 3 um from its grid point.
    set problems {}
    set x_origin [tcl::mathfunc::min {*}[lmap pad $pads {lindex $pad 1}]]
    set y_origin [tcl::mathfunc::min {*}[lmap pad $pads {lindex $pad 2}]]
    set grid [dict create]
    set columns 0
    set rows 0
    foreach pad $pads {
      lassign $pad net x y
      set column [expr {int(round(($x - $x_origin) / $pitch))}]
      set row [expr {int(round(($y - $y_origin) / $pitch))}]
      set off [expr {max(abs($x - $x_origin - $column * $pitch), abs($y - $y_origin - $row * $pitch))}]
      if {$off > 3.0} {
        lappend problems [format "%s pad at (%.1f, %.1f) is %.1f um off the %.0f um grid" $net $x $y $off $pitch]
      }
      if {[dict exists $grid $column,$row]} {
        lappend problems [format "two pads at (%.1f, %.1f)" $x $y]
      }
      dict set grid $column,$row [list $net [expr {($column + $row) % 2}]]
      set columns [expr {max($columns, $column + 1)}]
      set rows [expr {max($rows, $row + 1)}]
    }
    if {[dict size $grid] != $columns * $rows} {
      lappend problems "[dict size $grid] pads on a grid of $columns by $rows"
    }
    set parity_of [dict create]
    dict for {place entry} $grid {
      lassign $entry net parity
      if {![dict exists $parity_of $net]} {
        dict set parity_of $net $parity
      } elseif {[dict get $parity_of $net] != $parity} {
        lappend problems "$net pad at grid place $place breaks the checkerboard"
        break
      }
    }
    if {[dict size $parity_of] != 2 || [lsort -unique [dict values $parity_of]] ne {0 1}} {
      lappend problems "the pads do not alternate between VDD and VSS"
    }
    set reach_x [expr {$die_width - ($columns - 1) * $pitch}]
    set reach_y [expr {$die_height - ($rows - 1) * $pitch}]
    if {$reach_x > $pitch || $reach_y > $pitch} {
      lappend problems [format "the outer pads leave %.1f um across and %.1f um up the die" $reach_x $reach_y]
    }
    set problems [lrange $problems 0 3]
    set figure [format "%d pads, %d columns by %d rows on %.1f x %.1f um" [llength $pads] $columns $rows \
      $die_width $die_height]
    if {[llength $problems]} {
      append figure "; [join $problems {; }]"
    }
    verdict [expr {[llength $pads] > 0 && [llength $problems] == 0}] bumps "50 um checkerboard, both rails" $figure
  }

  # The drop is only the specification's if sign-off feeds the grid at these bumps
  set config signoff/$block.toml
  set committed signoff/$block.bumps.toml
  set channel [open $config r]
  set text [read $channel]
  close $channel
  set fed 0
  set figure "$config does not include $committed"
  if {[string first $committed $text] >= 0 && [file exists $committed]} {
    set channel [open $committed r]
    set included [read $channel]
    close $channel
    set channel [open $bump_file r]
    set written [read $channel]
    close $channel
    set fed [expr {$included eq $written}]
    set figure [expr {$fed ? "$config includes $committed, equal to $bump_file" : "$committed differs from $bump_file"}]
  }
  verdict $fed bump_sources "power.sources from the bumps" $figure
}

finish
