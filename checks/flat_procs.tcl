# Flat netlist procedures

# Return the count of leaf instances and the names of those without a Liberty cell
proc unlinked_instances {} {
  set unlinked {}
  set leaves 0
  foreach instance [sta::network_leaf_instances] {
    incr leaves
    if {[$instance liberty_cell] eq "NULL"} {
      lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
    }
  }
  return [list $leaves $unlinked]
}

# Read a file's parasitics with the divider that it declares
# Sign-off writes the divider as | where the flat names hold a slash.
proc read_parasitics {file args} {
  set channel [open $file r]
  set divider /
  while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $channel
  sta::set_path_divider $divider
  set failed [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$failed} {
    fail "[concat read_spef $args $file]: $message"
  }
}

# Return whether a driver pin has a load
proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} {
      incr loads
    }
  }
  $iterator finish
  return [expr {$loads > 0}]
}

# Return the unannotated drivers of an annotation report that have a load, and the count of those without
# A driver with no load times nothing.
proc unannotated_drivers {annotation} {
  set counted 0
  set unloaded 0
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
      incr counted
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {[has_load $name]} {
        lappend unannotated $name
      } else {
        incr unloaded
      }
    }
  }
  if {$counted != 2} {
    fail "report_parasitic_annotation gave no counts"
  }
  return [list $unannotated $unloaded]
}
