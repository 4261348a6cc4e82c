# Top-level hold repair on the routed layout

# Leave output ports to their budgets and stop at 400 swaps
# An output port has no instance to swap, and the bulk hold rounds leave the
# ports out too. Each swap times the top's setup again, and most of the top's
# failing endpoints miss by more than a swap gives.
set eco_skip_ports 1
set eco_swap_limit 400

# Let a swap reach the port buffers
# They are kept from repair so that none is removed; a Vt swap keeps the
# buffer, its footprint and its pins, as the bulk setup rounds' swaps do. On
# the routed top of c4d240c the ECO stopped at its 64th swap, on an input
# port buffer (ODB-0368).
if {[info commands replace_cell_all] eq ""} {
  rename replace_cell replace_cell_all
  proc replace_cell {inst_name master} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst ne "NULL" && [$inst isDoNotTouch]} {
      unset_dont_touch [get_cells $inst_name]
      set result [replace_cell_all $inst_name $master]
      set_dont_touch [get_cells $inst_name]
      return $result
    }
    return [replace_cell_all $inst_name $master]
  }
}
source flow/lib/eco.tcl
