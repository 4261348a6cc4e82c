# Target faults for the targets check

# Read the placed partition
read_db $::env(ODB)
set db_block [ord::get_db_block]

# Swap every third logic cell to its SLVT twin, which puts the share over 28%
# The port buffers are dont-touch and keep their flavour.
set swapped 0
set index 0
foreach inst [$db_block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || [$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${base}SL]
  if {$twin eq "NULL" || [incr index] % 3 != 0} {
    continue
  }
  if {[$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "fault: $swapped cells swapped to SLVT"

write_db $::env(OUT)
