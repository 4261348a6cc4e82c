# Spine placement plan

set db_block [ord::get_db_block]

# Name the plan's unit of a register from its place in the hierarchy
proc plan_unit {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^u_request_network\.((ar|aw)_cross_request|g_slave\[\d+\]\.u_(ar|aw)_mux)} $name]} {
    return centre
  }
  if {[regexp {^(u_request_network\.g_slave\[\d+\]\.u_(ar|aw|w)_queue|slv\d+_|u_response_network)\.?} $name]} {
    return east
  }
  if {[regexp {^u_request_network\.} $name]} {
    return centre
  }
  if {[regexp {^u_clock_control\.} $name]} {
    return west
  }
  if {[regexp {^u_config\.} $name]} {
    return centre
  }
  return ""
}

# Find the partitions by the master port that each one drives
set partition_of [dict create]
set partition_box [dict create]
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  foreach bterm [[[$inst findITerm mst_awvalid] getNet] getBTerms] {
    regexp {^mst(\d+)_} [$bterm getName] -> index
  }
  dict set partition_of $inst $index
  dict set partition_box $index [$inst getBBox]
}

# Read the spine from the partition rows
set spine_bottom 0
set spine_top [[$db_block getDieArea] yMax]
dict for {index box} $partition_box {
  if {$index < 4} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
set core [$db_block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

# Tell a register or clock gate from the other cells
proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

# List the ends of a register's cone through up to four gates, in the order met
# Forward, the ends are the partitions and the units of the registers that it
# feeds. Backward, they are the ports that it samples, the clock, scan and
# non-signal inputs aside.
proc cone_ends {register direction} {
  global partition_of
  set forward [expr {$direction eq "forward"}]
  set ends {}
  set frontier [list $register]
  set seen [dict create $register 1]
  for {set level 0} {$level < 5 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {$forward} {
          if {![$iterm isOutputSignal]} {
            continue
          }
        } else {
          if {![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
              || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
          }
          foreach bterm [$net getBTerms] {
            lappend ends port:[$bterm getName]
          }
        }
        foreach pin [$net getITerms] {
          set gate [$pin getInst]
          if {[$pin isOutputSignal] == $forward || [dict exists $seen $gate]} {
            continue
          }
          dict set seen $gate 1
          if {[dict exists $partition_of $gate]} {
            lappend ends partition:[dict get $partition_of $gate]
          } elseif {[is_register $gate]} {
            lappend ends register:[plan_unit [$gate getName]]
          } else {
            lappend next $gate
          }
        }
      }
    }
    set frontier $next
  }
  return $ends
}

# Sort the registers into units
# Registers outside the named units go by what they feed and sample. One that
# feeds several partitions, such as the table port, goes to the centre, and
# one that samples a port stands at that port's end. The others go with the
# units of the registers that they feed, a register that feeds one partition
# alone is that master's return register, and the rest stay at the west end
# with the control.
set unit_of [dict create]
set registers {}
set west_registers {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set unit [plan_unit [$inst getName]]
  if {$unit eq "" && [is_register $inst]} {
    set fed [cone_ends $inst forward]
    set partitions [lsort -unique [lmap end [lsearch -all -inline $fed partition:*] {string range $end 10 end}]]
    set counts [dict create]
    foreach end [lsearch -all -inline -regexp $fed {^register:[a-z]+$}] {
      dict incr counts [string range $end 9 end]
    }
    # Put a port register at its port's end of the spine
    set edge ""
    foreach end [cone_ends $inst backward] {
      if {[string match port:slv* $end]} {
        set edge east
        break
      }
      if {[string match port:cfg_* $end]} {
        set edge west
        break
      }
    }
    if {[llength $partitions] > 1} {
      set unit centre
    } elseif {$edge ne ""} {
      set unit $edge
    } elseif {[dict size $counts] > 0} {
      set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    } elseif {[llength $partitions] == 1} {
      set unit return$partitions
    } else {
      set unit west
      lappend west_registers [$inst getName]
    }
  }
  if {$unit ne ""} {
    dict set unit_of $inst $unit
    lappend registers $inst
  }
}
puts "Registers of the top's own control at the west end: [llength $west_registers]"

# Keep each W buffer's read multiplexers in the centre band with the buffer
# The gates between a W buffer's registers and the next registers read every
# beat that the buffer holds, while one beat a slave leaves them. Joined to
# the slave port queues that they feed, they stood at the east end, and every
# beat of every buffer crossed the centre band's east edge (runs/top_congestion.rst).
set buffer_gates {}
set frontier {}
foreach inst $registers {
  if {[regexp {^u_request_network\.u_write_crossbar\.g_master\[\d+\]\.u_buffer\.} [string map {\\ {}} [$inst getName]]]} {
    lappend frontier $inst
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach pin [$net getITerms] {
        set gate [$pin getInst]
        if {[$pin isOutputSignal] || [dict exists $unit_of $gate] || [is_register $gate]
            || [[$gate getMaster] isBlock] || [$gate isFixed]} {
          continue
        }
        dict set unit_of $gate centre
        lappend buffer_gates $gate
        lappend next $gate
      }
    }
  }
  set frontier $next
}
puts "Gates of the W buffers' read multiplexers in the centre band: [llength $buffer_gates]"

# Give each gate the unit of the nearest register that it feeds
# Each net is followed once, since the scan enable alone reaches every register.
set frontier [concat $registers $buffer_gates]
set followed [dict create]
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
          || [[$iterm getMTerm] getName] eq "CLK" || [dict exists $followed $net]} {
        continue
      }
      dict set followed $net 1
      foreach driver [$net getITerms] {
        set gate [$driver getInst]
        if {[$driver isOutputSignal] && ![dict exists $unit_of $gate] && ![[$gate getMaster] isBlock]} {
          dict set unit_of $gate $unit
          lappend next $gate
        }
      }
    }
  }
  set frontier $next
}

# Give the gates that feed only partitions the unit of their driver
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$db_block getInsts] {
    if {[dict exists $unit_of $inst] || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [dict exists $unit_of [$driver getInst]]} {
          dict set unit_of $inst [dict get $unit_of [$driver getInst]]
          set changed 1
          break
        }
      }
      if {[dict exists $unit_of $inst]} {
        break
      }
    }
  }
}

# Add up each unit's cell area
set unit_area [dict create]
set members [dict create]
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  if {![dict exists $unit_of $inst]} {
    error "no placement unit for [$inst getName] ([[$inst getMaster] getName])"
  }
  set unit [dict get $unit_of $inst]
  set master [$inst getMaster]
  dict incr unit_area $unit [expr {[$master getWidth] * [$master getHeight]}]
  dict lappend members $unit $inst
}

# Size the bands
# The centre band is centred east of the die's middle by the plan's offset,
# so that the compares, which the placer puts west of the band's centre, sit
# near the middle and the requests of the outer partitions cross about equal
# lengths of spine in cycle 2. It is as long as its cells need at the plan's
# density. The return registers take a thin strip along each partition's
# spine edge.
set band_bottom [expr {$spine_bottom + round($return_band_um * $dbu)}]
set band_top [expr {$spine_top - round($return_band_um * $dbu)}]
set band_height [expr {$band_top - $band_bottom}]
set centre_length [expr {round([dict get $unit_area centre] / ($centre_density * $band_height))}]
set centre_west [expr {$middle + round($centre_offset_um * $dbu) - $centre_length / 2}]
set centre_east [expr {$middle + round($centre_offset_um * $dbu) + $centre_length / 2}]
set west_length [expr {max(round($west_band_um * $dbu), round([dict get $unit_area west] / ($centre_density * $band_height)))}]
set boxes [dict create \
  west [list [$core xMin] $band_bottom [expr {[$core xMin] + $west_length}] $band_top] \
  centre [list $centre_west $band_bottom $centre_east $band_top] \
  east [list $centre_east $band_bottom [$core xMax] $band_top]]
dict for {index box} $partition_box {
  if {$index < 4} {
    dict set boxes return$index [list [$box xMin] $band_top [$box xMax] $spine_top]
  } else {
    dict set boxes return$index [list [$box xMin] $spine_bottom [$box xMax] $band_bottom]
  }
}

# Lift the edge bands' soft blockages while the regions hold the cells
# Global placement counts every blockage of the core against each region.
set lifted_blockages {}
foreach blockage [$db_block getBlockages] {
  set box [$blockage getBBox]
  lappend lifted_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# Create one region and group a unit
puts "Spine placement plan"
foreach unit [lsort [dict keys $members]] {
  lassign [dict get $boxes $unit] x1 y1 x2 y2
  set region [odb::dbRegion_create $db_block plan_$unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region plan_$unit]
  foreach inst [dict get $members $unit] {
    $group addInst $inst
  }
  set area [expr {double([dict get $unit_area $unit]) / ($dbu * $dbu)}]
  puts [format "  %-8s %6d cells %8.1f um2 in x %.1f to %.1f, y %.1f to %.1f um, %.0f%%" $unit \
    [llength [dict get $members $unit]] $area [expr {$x1 / $dbu}] [expr {$x2 / $dbu}] \
    [expr {$y1 / $dbu}] [expr {$y2 / $dbu}] [expr {100.0 * $area * $dbu * $dbu / (($x2 - $x1) * ($y2 - $y1))}]]
}

# Fill each region evenly, without timing
# The timing-driven rounds add buffers that join no region and find no room
# outside them, and the placement diverged (GPL-0307). Timing repair follows
# placement anyway.
set global_placement_args {-density uniform}

# Drop the regions and restore the blockages once global placement is done
proc release_placement_plan {} {
  global db_block lifted_blockages
  foreach group [$db_block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  foreach box $lifted_blockages {
    [odb::dbBlockage_create $db_block {*}$box] setSoft
  }
}
