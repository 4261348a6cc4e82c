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

# Return the delay cell for a clock input, the SLVT one at or below a generated clock's gate
# The configuration gate is padded by about 180 ps at SS. In the LVT delay
# cells that took only 80 ps at FF, where the core registers' own padding and
# tree shrink less, and its registers came 37 ps before the core registers at
# FF while they matched them at SS.
proc padding_cell {input} {
  global generated_gates trunk_delay_cell gate_delay_cell
  set inst [$input getInst]
  while {[info exists generated_gates]} {
    if {$inst in $generated_gates} {
      return $gate_delay_cell
    }
    switch [cell_kind $inst] {
      gate {
        set clock_input [$inst findITerm CLK]
      }
      buffer {
        set clock_input [input_term $inst]
      }
      default {
        break
      }
    }
    set net [$clock_input getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      break
    }
    set inst [[$net getFirstOutput] getInst]
  }
  return $trunk_delay_cell
}

# Insert delay cells ahead of a clock input, at its cell
proc pad_input {input count} {
  global dbu delay_count delay_stem
  set cell [padding_cell $input]
  lassign [[$input getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    trunk_buffer [$input getNet] [list $input] $cell ${delay_stem}_$delay_count \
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
# early branch is then padded. With the aim "latest" the target is the later
# of that mean and the latest free branch, for a generated clock's gate,
# whose one free branch also carries its gated ones.
proc balance_taps {taps corner {pad pad_branches} {aim gated}} {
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
    set gated_mean [expr {$sum / $count}]
    set free_arrivals [lmap branch $free {format %.1f [mean_arrival_ps [lindex $branch 1] $corner]}]
    set target $gated_mean
    if {$aim eq "latest"} {
      set target [tcl::mathfunc::max $target {*}$free_arrivals]
    }
    puts [format "Tap %s: %d gates, gated registers at %.1f ps, gates from %.1f to %.1f ps, free registers at %s ps, aim %.1f ps" \
      [$tap getName] [llength $gated] $gated_mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [join $free_arrivals] $target]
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
# The configuration gate stands at the west end beside its enable's port, and
# its registers reach from there to every partition. The tree builder joined
# the gate to its tree's root 219 um away by one wire, made a leaf of 15
# registers 203 um wide, and rooted its sub-gates' trees 190 um from them, so
# the registers' clocks missed the slew limit by up to 90 ps at SS. A clock
# gate is weaker than the repeaters, so its first repeater stands beside it.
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
