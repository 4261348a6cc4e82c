# Partition inputs shared by several partitions, fed from inside the spine
#
# A net that reaches the same input of several partitions, such as the table
# port's write data, has its pins in a row along the partitions' spine edges.
# Its Steiner tree and the repeaters that repair puts on it run along that row,
# where the partitions' obstructions leave a gcell row of a quarter of its
# tracks. On the placed top such nets made half the global-route overflow,
# most of it in gcells inside the partitions' outlines.
#
# Each such net is taken back to its source through the repair's buffers, and
# each partition column then gets a buffer of its own inside the spine, which
# drives that column's pins, north and south, through one vertical wire. The
# nets' trunks run between those buffers, each net at its own height in the
# spine, so that the trunks spread over the spine's height. Design repair then
# buffers the trunks again. A net of one column has no trunk, and its buffer
# stands level with its driver.

# Return the net's partition input pins, grouped by column: a dict of x to
# the timer's pins. The partitions' clock pins are left to the clock tree. The
# abstract marks them as signal pins, so the timer tells them.
proc partition_input_columns {net partition_master} {
  set columns [dict create]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $partition_master || ![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[sta::is_clock $pin]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend columns $x $pin
  }
  return $columns
}

# Return whether an instance is a plain buffer that repair may have added
proc repair_buffer {inst} {
  return [expr {![$inst isDoNotTouch] && [regexp {^BUFx} [[$inst getMaster] getName]]}]
}

# Return a buffer's input net
proc buffer_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Return the net's driving instance, or NULL for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Collect the buffers of the tree that a root net drives, the tree's loads,
# and the partition input pins among them
proc buffer_tree {net {partition_master ""}} {
  set buffers {}
  set loads 0
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[repair_buffer $inst]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [buffer_tree [$output getNet] $partition_master] more count more_pins
          lappend buffers {*}$more
          incr loads $count
          lappend pins {*}$more_pins
        }
      }
    } else {
      incr loads
      if {[[$inst getMaster] getName] eq $partition_master && [$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
  return [list $buffers $loads $pins]
}

# Return the net that a net's repair buffers start from
proc net_root {net} {
  while {[set driver [net_driver $net]] ne "NULL" && [repair_buffer $driver]} {
    set net [buffer_input_net $driver]
  }
  return $net
}

# Return the location of a net's driving pin, or {} for a port-driven net
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  return {}
}

# Take out the buffers that a net's last loads left, back towards its root
proc remove_loadless_buffers {net} {
  set taken 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return $taken
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![repair_buffer $driver]} {
      return $taken
    }
    set input [buffer_input_net $driver]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr taken
    set net $input
  }
  return $taken
}

proc feed_shared_partition_inputs {partition_master buffer_cell max_tree_loads edge_margin_um} {
  set db_block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Read the spine from the partition rows, as the placement plan does
  set middle [expr {([[$db_block getDieArea] yMin] + [[$db_block getDieArea] yMax]) / 2}]
  set spine_bottom [[$db_block getDieArea] yMin]
  set spine_top [[$db_block getDieArea] yMax]
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set box [$inst getBBox]
      if {[$box yMin] > $middle} {
        set spine_top [expr {min($spine_top, [$box yMin])}]
      } else {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
      }
    }
  }

  # Find the nets that reach several partition inputs, and their roots
  set shared 0
  set roots [dict create]
  foreach net [$db_block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins 0
    dict for {x column} [partition_input_columns $net $partition_master] {
      incr pins [llength $column]
    }
    if {$pins < 2} {
      continue
    }
    incr shared
    dict set roots [[net_root $net] getName] 1
  }

  # Take out the repair's buffers of the smaller trees, and feed their roots
  # Wide nets such as the resets and the scan enable keep their fanout trees.
  # A root is found again after the removal through its driver's output pin.
  set removed {}
  set fed_pins {}
  set fed_nets {}
  foreach name [dict keys $roots] {
    set root [$db_block findNet $name]
    set driver [net_driver $root]
    lassign [buffer_tree $root] buffers loads
    if {$driver ne "NULL" && $loads <= $max_tree_loads} {
      lappend removed {*}[lmap inst $buffers {$inst getName}]
      foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend fed_pins [list [$driver getName] [[$iterm getMTerm] getName]]
        }
      }
    }
  }
  # remove_buffers reads its arguments as patterns and, given none that
  # match, takes out every buffer, so the names are checked and counted.
  if {[llength $removed] > 0} {
    foreach name $removed {
      if {![regexp {^[A-Za-z0-9_]+$} $name]} {
        error "repair buffer $name has a name that remove_buffers would read as a pattern"
      }
    }
    set before [llength [$db_block getInsts]]
    remove_buffers {*}$removed
    set taken [expr {$before - [llength [$db_block getInsts]]}]
    if {$taken != [llength $removed]} {
      error "remove_buffers took out $taken cells for [llength $removed] named buffers"
    }
  }
  foreach pin $fed_pins {
    lassign $pin inst_name mterm_name
    lappend fed_nets [[[[$db_block findInst $inst_name] findITerm $mterm_name] getNet] getName]
  }

  set low [expr {$spine_bottom + round($edge_margin_um * $dbu)}]
  set high [expr {$spine_top - round($edge_margin_um * $dbu)}]

  # Find the wide trees that reach several partition inputs
  # Their repair splits them so that each net reaches one partition pin, so
  # the roots are read back from every net with such a pin.
  set wide_roots {}
  set seen [dict create]
  foreach net [$db_block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict size [partition_input_columns $net $partition_master]] == 0} {
      continue
    }
    set root [net_root $net]
    if {[net_driver $root] eq "NULL" || [dict exists $seen [$root getName]]} {
      continue
    }
    dict set seen [$root getName] 1
    lassign [buffer_tree $root] buffers loads
    if {$loads > $max_tree_loads} {
      lappend wide_roots [$root getName]
    }
  }

  # Give the partition pins of each wide tree a branch of their own at its root
  # Left at the leaves of its fanout tree, the core reset reached partition 3
  # through 20 stages that went from x = 207 um east to 367 um, back west to
  # 215 um and east again to the partition at 435 um, and missed by 140 ps
  # after the tree. The pins move onto the tree's root net, the buffers that
  # fed them alone are taken out, and a buffer beside the root's driver
  # drives them, fed by column as the other shared inputs are.
  set branches 0
  set pruned 0
  foreach name $wide_roots {
    set root [$db_block findNet $name]
    lassign [buffer_tree $root $partition_master] buffers loads iterms
    if {[llength $iterms] < 2} {
      continue
    }
    set pins {}
    foreach iterm $iterms {
      set net [$iterm getNet]
      if {$net ne $root} {
        $iterm disconnect
        $iterm connect $root
        incr pruned [remove_loadless_buffers $net]
      }
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    lassign [driver_location $root] x y
    set y [expr {min($high, max($low, $y))}]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name partition_branch_$branches -net_name partition_branch_net_$branches
    # The pins' new net is read back from a pin, whatever name it was given
    lappend fed_nets [[[lindex $iterms 0] getNet] getName]
    incr branches
  }
  puts "Wide trees into partitions: [llength $wide_roots]; $branches given a branch at the root,\
    $pruned of their buffers taken out"

  # Feed each column of each net from one buffer at the net's own height
  set fed_nets [lsort -unique $fed_nets]
  set count [llength $fed_nets]
  set inserted 0
  set index 0
  foreach name $fed_nets {
    set net [$db_block findNet $name]
    set columns [partition_input_columns $net $partition_master]
    if {[dict size $columns] == 0} {
      incr index
      continue
    }
    # A net of one column has no trunk to spread, so its buffer stands level
    # with the net's driver, which keeps the wire from the driver shortest.
    set y [expr {$low + ($high - $low) * ($index + 0.5) / $count}]
    incr index
    set driver [driver_location $net]
    if {[dict size $columns] == 1 && [llength $driver] == 2} {
      set y [expr {min($high, max($low, [lindex $driver 1]))}]
    }
    dict for {x pins} $columns {
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name partition_feed_$inserted -net_name partition_feed_net_$inserted
      incr inserted
    }
  }
  puts "Shared partition inputs: $shared nets from [dict size $roots] roots; [llength $fed_nets] nets fed by\
    $inserted column buffers, [llength $removed] repair buffers taken out"
}
