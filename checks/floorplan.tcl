# Floorplan and scan targets

# Read the placed database and the block's flow settings
source flow/lib/procs.tcl
set block $::env(BLOCK)
set odb_file $::env(ODB)
set stage [env_or STAGE place]
source flow/$block/setup.tcl
read_db $odb_file
set db_block [ord::get_db_block]
set dbu [$db_block getDefUnits]
set failures 0
set checked 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL  $message"
}

proc pass {message} {
  global checked
  incr checked
  puts "pass  $message"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Read one key of a section of the block's locked limits
proc limit_value {section key} {
  global block
  set channel [open signoff/$block.limits.toml r]
  set text [read $channel]
  close $channel
  set current ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> name]} {
      set current $name
    } elseif {$current eq $section && [regexp "^\\s*$key\\s*=\\s*\"?(\[^\"\]+)\"?" $line -> value]} {
      return [string trim $value]
    }
  }
  error "no $section.$key in signoff/$block.limits.toml"
}

set die [$db_block getDieArea]
set core [$db_block getCoreArea]
puts "check: $block, $odb_file, stage $stage"
puts [format "check: die %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]

# Find the edge that a pin lies on
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach edge {west east south north} {
    if {$best eq "" || [dict get $distances $edge] < [dict get $distances $best]} {
      set best $edge
    }
  }
  if {[dict get $distances $best] > 0} {
    return inside
  }
  return $best
}

# Check every signal pin against its side
set side_rules [dict create \
  xbar_master {{mst_*} north {xb_* tbl_* clk rst_n scan_*} south} \
  basanite_xbar {{mst0_* mst1_* mst2_* mst3_*} north {mst4_* mst5_* mst6_* mst7_*} south \
    {slv*} east {cfg_* cfgclk_en rst_n cfg_rst_n test_mode scan_* clk} west}]
set wrong_side 0
set unplaced 0
set pin_count 0
foreach bterm [$db_block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {patterns edge} [dict get $side_rules $block] {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  incr pin_count
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    incr unplaced
    fail "pin $name is not placed"
    continue
  }
  set edge [pin_edge $bterm]
  if {$expected eq ""} {
    fail "pin $name has no side in the floorplan targets"
  } elseif {$edge ne $expected} {
    incr wrong_side
    fail "pin $name is on the $edge side, not $expected"
  }
}
if {$wrong_side == 0 && $unplaced == 0} {
  pass "pin sides: $pin_count signal pins on their sides"
}

# Check the supply pins' layer
set supply_layer [limit_value routing top_supply_layer]
if {$block eq "xbar_master"} {
  foreach net_name {VDD VSS} {
    set net [$db_block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    set layers [lsort -unique $layers]
    if {$layers ne [list $supply_layer]} {
      fail "supply pins of $net_name are on {$layers}, not $supply_layer"
    } else {
      pass "supply pins of $net_name on $supply_layer"
    }
  }
}

# Check the routing layers of the flow against the limits
set top_layer [limit_value routing top_layer]
if {$max_routing_layer ne $top_layer} {
  fail "flow routes signals up to $max_routing_layer, the limit is $top_layer"
} else {
  pass "signal routing layers end at $top_layer"
}
set grid_layers {}
foreach swire_net [$db_block getNets] {
  if {[$swire_net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$swire_net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend grid_layers [$layer getRoutingLevel]
      }
    }
  }
}
set supply_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
set highest [tcl::mathfunc::max 0 {*}$grid_layers]
if {$highest != $supply_level} {
  fail "power grid reaches routing level $highest, the supply layer $supply_layer is level $supply_level"
} else {
  pass "power grid reaches $supply_layer"
}

# Check macros, their orientation and their keep-outs
set macros {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc check_keepout {macros halo_um} {
  global db_block dbu
  set halo [expr {round($halo_um * $dbu) - 1}]
  set intruders 0
  foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
          [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
        incr intruders
        if {$intruders <= 5} {
          fail "cell [$inst getName] lies inside the keep-out of [$macro getName]"
        }
      }
    }
  }
  return $intruders
}

if {$block eq "xbar_master"} {
  if {[llength $macros] != 2} {
    fail "expected two SRAMs, found [llength $macros]"
  }
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set orientation [$macro getOrient]
    if {[string match *u_rd_table* $name]} {
      set expected_orient MY
      set flush [expr {[$box xMin] == [$core xMin]}]
      set side west
    } else {
      set expected_orient R0
      set flush [expr {[$box xMax] == [$core xMax]}]
      set side east
    }
    if {$orientation ne $expected_orient} {
      fail "$name is $orientation, not $expected_orient (pins facing inward)"
    } elseif {!$flush} {
      fail "$name is not flush with the core's $side edge"
    } elseif {[$box yMax] != [$core yMax]} {
      fail "$name does not stand at the master edge"
    } else {
      pass "$name $orientation, flush $side, at the master edge"
    }
  }
  set intruders [check_keepout $macros $macro_halo_um]
  if {$intruders == 0} {
    pass "no cell inside the [format %.2f $macro_halo_um] um SRAM keep-out"
  }
}

if {$block eq "basanite_xbar"} {
  if {[llength $macros] != 8} {
    fail "expected eight partitions, found [llength $macros]"
  }
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set rows [dict create north {} south {}]
  foreach macro $macros {
    set name [$macro getName]
    if {![regexp {u_master(\d)$} $name -> index]} {
      fail "partition $name has no master index"
      continue
    }
    set box [$macro getBBox]
    set row [expr {$index < 4 ? "north" : "south"}]
    set expected_orient [expr {$index < 4 ? "R0" : "MX"}]
    set in_row [expr {$row eq "north" ? [$box yMin] > $middle : [$box yMax] < $middle}]
    if {[$macro getOrient] ne $expected_orient} {
      fail "$name is [$macro getOrient], not $expected_orient"
    } elseif {!$in_row} {
      fail "$name is not in the $row row"
    } else {
      pass "$name $expected_orient in the $row row"
    }
    dict lappend rows $row [list [$box xMin] [$box xMax] $index]
  }
  foreach row {north south} {
    set previous ""
    foreach entry [lsort -integer -index 0 [dict get $rows $row]] {
      lassign $entry x_min x_max index
      if {$previous ne ""} {
        lassign $previous previous_min previous_max previous_index
        set channel [um [expr {$x_min - $previous_max}]]
        if {$index != $previous_index + 1} {
          fail "master $index follows master $previous_index in the $row row"
        }
        if {$channel > 12.0 || $channel < 0} {
          fail [format "channel of %.2f um between masters %d and %d" $channel $previous_index $index]
        } else {
          pass [format "channel of %.2f um between masters %d and %d" $channel $previous_index $index]
        }
      }
      set previous $entry
    }
  }
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {$aspect < 1.9 || $aspect > 2.1} {
    fail [format "outline aspect %.3f is not about 2:1" $aspect]
  } else {
    pass [format "outline aspect %.3f" $aspect]
  }
  set intruders [check_keepout $macros 0.0]
  if {$intruders == 0} {
    pass "no top cell over a partition"
  }
}

# Check utilization of cells, taps and macros over the core
# Fill and decap cells, which the final stage adds to every row, don't count.
if {$block eq "xbar_master"} {
  set used 0.0
  foreach inst [$db_block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
  }
  set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
  set bounds [dict create place {46.0 55.0} final {51.0 55.0}]
  lassign [dict get $bounds $stage] low high
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% lies outside %.0f%% to %.0f%% at stage %s" $utilization $low $high $stage]
  } else {
    pass [format "utilization %.1f%% within %.0f%% to %.0f%% at stage %s" $utilization $low $high $stage]
  }
}

# Check scan: every flip-flop a scan flip-flop on the scan enable
# Follow a net back through buffers to the net that feeds them
proc source_net {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set flops 0
set plain 0
set loose_enable 0
set scan_enable_net [$db_block findNet $scan_enable_port]
foreach inst [$db_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF} $master_name]} {
    incr plain
  }
  if {![regexp {^SDF} $master_name]} {
    continue
  }
  incr flops
  if {[source_net [[$inst findITerm SE] getNet]] ne $scan_enable_net} {
    incr loose_enable
  }
}
if {$plain > 0} {
  fail "$plain flip-flops are not scan flip-flops"
}
if {$loose_enable > 0} {
  fail "$loose_enable scan flip-flops are not on $scan_enable_port"
}
if {$plain == 0 && $loose_enable == 0 && $flops > 0} {
  pass "$flops scan flip-flops, all on $scan_enable_port"
}

# Trace each chain from its scan input to its scan output
# A chain steps from an output net, through any buffers or hold delay cells, to the register whose
# SI is on it, to a lockup latch (D) or to a partition (scan_in[j], leaving at
# scan_out[j]). A partition counts the length of its own chain.
proc chain_steps {block} {
  set steps [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pairs {}
    if {[regexp {^SDF} [$master getName]]} {
      set pairs {{SI QN}}
    } elseif {[regexp {^DLL} [$master getName]]} {
      set pairs {{D Q}}
    } elseif {[$master isBlock]} {
      foreach mterm [$master getMTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$mterm getName] -> bit]} {
          lappend pairs [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
        }
      }
    }
    foreach pair $pairs {
      lassign $pair input output
      set in_term [$inst findITerm $input]
      set out_term [$inst findITerm $output]
      if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL" || [$out_term getNet] eq "NULL"} {
        continue
      }
      set key [[source_net [$in_term getNet]] getName]
      if {[dict exists $steps $key]} {
        fail "net $key feeds the scan inputs of both [[lindex [dict get $steps $key] 0] getName] and [$inst getName]"
      }
      dict set steps $key [list $inst $input [$out_term getNet]]
    }
  }
  return $steps
}

# Return whether a chain reaches its output, and the {instance input} steps on the way
proc trace_chain {block steps in_bterm out_bterm} {
  set net [source_net [$in_bterm getNet]]
  set out_net [source_net [$out_bterm getNet]]
  set path {}
  while {$net ne $out_net} {
    if {![dict exists $steps [$net getName]] || [llength $path] > [dict size $steps]} {
      return [list 0 $path]
    }
    lassign [dict get $steps [$net getName]] inst input output
    lappend path [list $inst $input]
    set net [source_net $output]
  }
  return [list 1 $path]
}

# Chain ports and count of each level, as the specification gives them
set chain_targets [dict create xbar_master {scan_in scan_out 2} basanite_xbar {scan_in scan_out 16}]
lassign [dict get $chain_targets $block] chain_in chain_out chain_count

# Trace the partition's own chains in its placed database
set partition_lengths {}
if {[info exists partition_master]} {
  set partition_odb [env_or PARTITION_ODB $partition_views/3_place.odb]
  if {![file exists $partition_odb]} {
    fail "no partition database $partition_odb to trace its chains in"
  } else {
    set partition_db [odb::dbDatabase_create]
    odb::read_db $partition_db $partition_odb
    set partition_block [[$partition_db getChip] getBlock]
    set partition_steps [chain_steps $partition_block]
    for {set bit 0} {[$partition_block findBTerm "$chain_in\[$bit\]"] ne "NULL"} {incr bit} {
      lassign [trace_chain $partition_block $partition_steps [$partition_block findBTerm "$chain_in\[$bit\]"] \
        [$partition_block findBTerm "$chain_out\[$bit\]"]] reached path
      if {!$reached} {
        fail "partition chain $bit does not reach its $chain_out pin in $partition_odb"
      }
      lappend partition_lengths [llength $path]
    }
    puts "check: partition chains of $partition_lengths registers in $partition_odb"
  }
}

set steps [chain_steps $db_block]
set lengths {}
set chain_total 0
set broken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_bterm [$db_block findBTerm "$chain_in\[$chain\]"]
  set out_bterm [$db_block findBTerm "$chain_out\[$chain\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    incr broken
    fail "no ports $chain_in\[$chain\] and $chain_out\[$chain\]"
    continue
  }
  lassign [trace_chain $db_block $steps $in_bterm $out_bterm] reached path
  set registers 0
  set kinds {}
  foreach step $path {
    lassign $step inst input
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDF} $master_name]} {
      incr registers
    } elseif {[regexp {^DLL} $master_name]} {
      lappend kinds lockup
      if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        incr broken
        fail "lockup [$inst getName] of chain $chain has no clock"
      }
    } else {
      lappend kinds [list [$inst getName] $input]
    }
  }
  if {!$reached} {
    incr broken
    fail "chain $chain does not reach [$out_bterm getName] ($registers registers traced)"
    continue
  }
  incr chain_total $registers

  # A top chain holds chain j of u_master<m> as chain 2m + j, between two lockups
  if {[info exists partition_master]} {
    set per_partition [llength $partition_lengths]
    if {$per_partition == 0} {
      incr broken
      continue
    }
    set partition [list u_master[expr {$chain / $per_partition}] "scan_in\[[expr {$chain % $per_partition}]\]"]
    if {$kinds ne [list lockup $partition lockup]} {
      incr broken
      fail "chain $chain passes {$kinds}, not a lockup, $partition and a lockup"
      continue
    }
    incr registers [lindex $partition_lengths [expr {$chain % $per_partition}]]
  } elseif {[llength $kinds] > 0} {
    incr broken
    fail "chain $chain passes {$kinds}"
    continue
  }
  lappend lengths $registers
}
if {[$db_block findBTerm "$chain_in\[$chain_count\]"] ne "NULL"} {
  incr broken
  fail "more than $chain_count chain ports"
}
if {$broken == 0} {
  if {$chain_total != $flops} {
    fail "chains hold $chain_total of $flops scan flip-flops (lengths $lengths)"
  } else {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest > 1.1 * $shortest} {
      fail "chains are not balanced within 10% (lengths $lengths)"
    } else {
      pass "$chain_count chains of $lengths registers"
    }
  }
}

# Report the result
puts "check: $checked passed, $failures failed"
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
