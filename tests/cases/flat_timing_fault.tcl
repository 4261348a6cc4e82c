# Flat timing faults

# Copy both levels' sign-off outputs that the flat check reads
set source_top [expr {[info exists ::env(TOP_OUT)] ? $::env(TOP_OUT) : "build/signoff/basanite_xbar"}]
set source_partition [expr {[info exists ::env(PARTITION_OUT)] ? $::env(PARTITION_OUT) : "build/signoff/xbar_master"}]
set fault_dir [expr {[info exists ::env(FAULT_DIR)] ? $::env(FAULT_DIR) : "build/checks/flat_fault"}]
file delete -force $fault_dir
foreach {source level} [list $source_top basanite_xbar $source_partition xbar_master] {
  file mkdir $fault_dir/$level/layout $fault_dir/$level/parasitics
  foreach name {layout/final.v parasitics/SS.spef report.json} {
    if {[file exists $source/$name]} {
      file copy $source/$name $fault_dir/$level/$name
    }
  }
}

# Give one of the partition's cells a master that no Liberty holds
set path $fault_dir/xbar_master/layout/final.v
set channel [open $path r]
set text [read $channel]
close $channel
if {![regexp -indices -line {^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s} $text -> master]} {
  error "no ASAP7 cell in $path"
}
set text [string replace $text {*}$master missing_cell_x1]
set channel [open $path w]
puts -nonewline $channel $text
close $channel
puts "fault: one cell of $path renamed to missing_cell_x1"

# Drop every twentieth net from the partition's parasitics
set path $fault_dir/xbar_master/parasitics/SS.spef
set input [open $path r]
set output [open $path.new w]
set nets 0
set dropped 0
set skipping 0
while {[gets $input line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr nets
    set skipping [expr {$nets % 20 == 0}]
    incr dropped $skipping
  }
  if {!$skipping} {
    puts $output $line
  }
  if {[string match {\*END*} $line]} {
    set skipping 0
  }
}
close $input
close $output
file rename -force $path.new $path
puts "fault: $dropped of $nets nets dropped from $path"

# Leave the fast corner's parasitics out
puts "fault: no FF.spef in $fault_dir/basanite_xbar/parasitics"
