# Top-level clock procedures

# Estimate from placement and name the delay buffers clock_delay_N, unless the stage says otherwise
set clock_parasitics -placement
set delay_stem clock_delay

# Return the clock arrival at a pin at one corner in ps, midway between early and late
proc clock_arrival_ps {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] eq $corner && [string match "*(clock prop)*" $tag]} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    error "no propagated clock reaches [get_full_name $pin] at the $corner corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Return the mean clock arrival of some pins at one corner, in ps
proc mean_arrival_ps {pins corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival_ps $pin $corner]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Return the clock input of each generated clock's gate, the gates found from the clocks' source pins
proc generated_clock_inputs {} {
  set inputs {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      set gate [sta::sta_to_db_inst [$source instance]]
      set input [$gate findITerm CLK]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "the gate [$gate getName] of [get_name $clock] has no clocked CLK pin"
      }
      lappend inputs $input
    }
  }
  return $inputs
}

# Return the timer's pin of an instance terminal
proc timer_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Return the input terminal, the output terminal and the output net of a one-input, one-output cell
proc input_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}
proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}
proc output_net {inst} {
  return [[output_term $inst] getNet]
}

# Insert a trunk buffer ahead of some loads of a net and return it
proc trunk_buffer {net loads cell name x y} {
  global dbu
  set inst [sta::sta_to_db_inst [make_instance $name [lindex [get_lib_cells */$cell] 0]]]
  set output [make_net ${name}_out]
  set input [sta::find_net [$net getName]]
  join_pin $input [timer_pin [input_term $inst]]
  foreach iterm $loads {
    disconnect_pin $input [timer_pin $iterm]
    join_pin $output [timer_pin $iterm]
  }
  join_pin $output [timer_pin [output_term $inst]]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [sta::sta_to_db_net $output] setSigType CLOCK
  return $inst
}

# Return whether a cell passes the clock on as a buffer or inverter, gates it, or is a sink
proc cell_kind {inst} {
  global cell_kinds
  set master [[$inst getMaster] getName]
  if {![dict exists $cell_kinds $master]} {
    set cell [sta::find_instance [$inst getName]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict set cell_kinds $master buffer
    } elseif {[get_property $cell is_clock_gate]} {
      dict set cell_kinds $master gate
    } else {
      dict set cell_kinds $master sink
    }
  }
  return [dict get $cell_kinds $master]
}
set cell_kinds [dict create]

# Return the register clock pins below a clock net, through buffers and, unless told not to, clock gates
proc clock_registers {net {through_gates 1}} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind eq "buffer" || ($kind eq "gate" && $through_gates)} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {$kind eq "sink" && ![[$inst getMaster] isBlock]} {
        lappend found [timer_pin $iterm]
      }
    }
  }
  return $found
}

# Insert delay cells ahead of a clock input, at its cell
proc pad_input {input count} {
  global trunk_delay_cell dbu delay_count delay_stem
  lassign [[$input getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    trunk_buffer [$input getNet] [list $input] $trunk_delay_cell ${delay_stem}_$delay_count \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
    incr delay_count
  }
}

# Pad clock inputs with delay buffers until their registers reach a mean arrival
# Each branch is a clock input, the pins it clocks and their target. Each pass
# measures every branch before it changes any, so the timer updates once a
# pass. The first pass adds one buffer to each early branch to measure its
# step, and the next adds the rest.
proc pad_branches {branches corner} {
  global trunk_balance_tolerance_ps clock_parasitics
  set steps [dict create]
  set added [dict create]
  set before [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    set arrivals [lmap branch $branches {mean_arrival_ps [lindex $branch 1] $corner}]
    set padded 0
    foreach branch $branches arrival $arrivals {
      lassign $branch input pins target
      if {[dict exists $added $input]} {
        dict set steps $input [expr {($arrival - [dict get $before $input]) / [dict get $added $input]}]
        dict unset added $input
      }
      set step [expr {[dict exists $steps $input] ? [dict get $steps $input] : 0.0}]
      if {[dict exists $steps $input] && $step < 1.0} {
        continue
      }
      if {$arrival >= $target - max($trunk_balance_tolerance_ps, $step / 2)} {
        continue
      }
      set count [expr {$step > 0 ? max(1, int(($target - $arrival) / $step + 0.5)) : 1}]
      pad_input $input $count
      dict set added $input $count
      dict set before $input $arrival
      incr padded
    }
    if {$padded == 0} {
      return
    }
    estimate_parasitics $clock_parasitics
  }
}
set delay_count 0

# Balance each tap's free registers and clock gates to the mean of its gated registers
# Most registers sit behind a gate. A gate whose registers come later than that
# mean by more than the allowance is fed from further up its tap's tree, as far
# as the measured arrivals there promise to bring it to the mean, and every
# early branch is then padded.
proc balance_taps {taps corner {pad pad_branches}} {
  global gate_skew_allowance_ps delay_count clock_parasitics
  estimate_parasitics $clock_parasitics
  set branches {}
  set moves {}
  foreach tap $taps {
    set gated {}
    set free {}
    set pending [list [output_net $tap]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [output_net $inst] eq "NULL"} {
          continue
        }
        switch [cell_kind $inst] {
          buffer {
            lappend pending [output_net $inst]
          }
          gate {
            lappend gated [list $iterm [clock_registers [output_net $inst]]]
          }
        }
      }
    }
    foreach iterm [[output_net $tap] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [cell_kind $inst] eq "buffer" && [output_net $inst] ne "NULL"} {
        set pins [clock_registers [output_net $inst] 0]
        if {[llength $pins] > 0} {
          lappend free [list $iterm $pins]
        }
      }
    }
    set sum 0.0
    set count 0
    set arrivals {}
    foreach branch $gated {
      set pins [lindex $branch 1]
      set arrival [mean_arrival_ps $pins $corner]
      lappend arrivals $arrival
      set sum [expr {$sum + $arrival * [llength $pins]}]
      incr count [llength $pins]
    }
    if {$count == 0} {
      continue
    }
    set target [expr {$sum / $count}]
    set free_arrivals [lmap branch $free {format %.1f [mean_arrival_ps [lindex $branch 1] $corner]}]
    puts [format "Tap %s: %d gates, gated registers at %.1f ps, gates from %.1f to %.1f ps, free registers at %s ps" \
      [$tap getName] [llength $gated] $target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [join $free_arrivals]]
    foreach branch $gated arrival $arrivals {
      set input [lindex $branch 0]
      if {$arrival > $target + $gate_skew_allowance_ps} {
        set net [$input getNet]
        set driver [$net getFirstOutput]
        set start [clock_arrival_ps [timer_pin $driver] $corner]
        set feed $net
        while {[$driver getInst] ne $tap && [cell_kind [$driver getInst]] eq "buffer"} {
          set feed [[input_term [$driver getInst]] getNet]
          set driver [$feed getFirstOutput]
          if {$arrival - $start + [clock_arrival_ps [timer_pin $driver] $corner] <= $target} {
            break
          }
        }
        if {$feed ne $net} {
          lappend moves [list $input $net $feed]
        }
      }
      lappend branches [linsert $branch end $target]
    }
    foreach branch $free {
      lappend branches [linsert $branch end $target]
    }
  }
  foreach move $moves {
    lassign $move input net feed
    disconnect_pin [sta::find_net [$net getName]] [timer_pin $input]
    join_pin [sta::find_net [$feed getName]] [timer_pin $input]
  }
  puts "Clock gates fed from further up: [llength $moves]"
  estimate_parasitics $clock_parasitics
  $pad $branches $corner
  puts "Delay buffers in the taps' trees: $delay_count"
}

# Build the upper levels of a clock gate's tree by hand and return their nets
# The tree builder roots a gate's tree at its registers' centre and joins the
# gate to that root by one wire. The configuration gate stands at the west
# end and its registers reach from there to every partition, and one leaf of
# its tree took 15 registers across 203 um, so its registers' clocks missed
# the slew limit by up to 90 ps at SS. Here the gate's loads are grouped in
# square bins, each bin gets a leaf buffer at its loads' centre, and the
# nearest two nodes are joined by a buffer midway until one is left. The
# tree builder then builds only below the leaf buffers.
proc build_gate_tree {gate bin_um leaf_cell node_cell} {
  global dbu
  set net [output_net $gate]
  set name [string map {. _} [$gate getName]]
  set bins [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend bins [list [expr {int($x / ($bin_um * $dbu))}] [expr {int($y / ($bin_um * $dbu))}]] $iterm
  }

  # Place each bin's leaf buffer at the centre of its loads
  set nodes {}
  set index 0
  foreach key [lsort [dict keys $bins]] {
    set loads [dict get $bins $key]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $loads] / $dbu}]
    set y [expr {$sum_y / [llength $loads] / $dbu}]
    lappend nodes [trunk_buffer $net $loads $leaf_cell ${name}_leaf_$index $x $y]
    incr index
  }

  # Join the nearest two nodes by a buffer midway until one is left
  set tree_nets [list $net]
  set index 0
  while {[llength $nodes] > 1} {
    set best {}
    set best_distance 1e30
    for {set first 0} {$first < [llength $nodes]} {incr first} {
      lassign [[input_term [lindex $nodes $first]] getAvgXY] found x1 y1
      for {set second [expr {$first + 1}]} {$second < [llength $nodes]} {incr second} {
        lassign [[input_term [lindex $nodes $second]] getAvgXY] found x2 y2
        set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
        if {$distance < $best_distance} {
          set best [list $first $second [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
          set best_distance $distance
        }
      }
    }
    lassign $best first second x y
    set pair [list [lindex $nodes $first] [lindex $nodes $second]]
    set node [trunk_buffer $net [lmap inst $pair {input_term $inst}] $node_cell ${name}_node_$index $x $y]
    lappend tree_nets [output_net $node]
    set nodes [lreplace [lreplace $nodes $second $second] $first $first]
    lappend nodes $node
    incr index
  }
  puts [format "Gate %s: %d leaf buffers in bins of %.0f um, %d join buffers" [$gate getName] \
    [llength [dict keys $bins]] $bin_um $index]
  return $tree_nets
}

# Return every clock net below a gate, through buffers and further gates
proc nets_below {gate} {
  set nets {}
  set pending [list [output_net $gate]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [cell_kind $inst] ne "sink" && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      }
    }
  }
  return $nets
}

# Repeat the wire to each load that lies further than the limit from its net's driver
# A gate's tree below the configuration gate still had wires of up to 190 um
# after the tree builder, from sub-gates at the west end to their registers
# in the centre band and between join buffers. A clock gate is weaker than
# the repeaters, so its first repeater stands beside it.
proc repeat_far_loads {net limit_um cell stem} {
  global dbu repeat_count
  set driver [$net getFirstOutput]
  set last [expr {[cell_kind [$driver getInst]] eq "gate" ? 0 : 1}]
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set length [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
    if {$length > $limit_um} {
      lappend far [list $iterm $x $y [expr {int(ceil($length / $limit_um))}]]
    }
  }
  foreach entry $far {
    lassign $entry head x y segments
    for {set segment [expr {$segments - 1}]} {$segment >= $last} {incr segment -1} {
      set share [expr {double($segment) / $segments}]
      set buffer [trunk_buffer $net [list $head] $cell ${stem}_$repeat_count \
        [expr {($driver_x + $share * ($x - $driver_x)) / $dbu}] [expr {($driver_y + $share * ($y - $driver_y)) / $dbu}]]
      set head [input_term $buffer]
      incr repeat_count
    }
  }
  return [llength $far]
}
set repeat_count 0
