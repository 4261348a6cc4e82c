# Bump map fault for the targets check

# Read the top's bump feed points
set channel [open $::env(BUMPS) r]
set lines [split [read $channel] "\n"]
close $channel

# Drop the first VDD pad, every feed point within a pad's width of its first
set kept {}
set net ""
set first ""
set dropped 0
foreach line $lines {
  regexp {^\s*(VDD|VSS)\s*=} $line -> net
  if {$net eq "VDD" && [regexp {\[\s*"[^"]+"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line -> x y]} {
    if {$first eq ""} {
      set first [list $x $y]
    }
    if {abs($x - [lindex $first 0]) < 16.0 && abs($y - [lindex $first 1]) < 16.0} {
      incr dropped
      continue
    }
  }
  lappend kept $line
}
set channel [open $::env(OUT) w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "fault: $dropped feed points of the VDD pad at $first dropped"
