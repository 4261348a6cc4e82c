# Fill, hand-off files and final report

source flow/lib/setup.tcl
source flow/$block/closing.tcl
load_stage $build_dir/5_2_eco.odb
set db_block [ord::get_db_block]

# Fill every row and join the new cells to the supplies
# The placer fills beside each cell only with fillers of its own implant, so
# every Vt flavour in the design brings its own fill cells.
set fill_masters {}
foreach flavour $flavours {
  foreach cell $fill_cells {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters

# Lift the port buffers' dont-touch, which keeps global_connect off their supply pins
foreach inst [$db_block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
check_placement -verbose

# Write the layout, netlist and constraints
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/6_final.v
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $build_dir/6_final.sdc

# Extract and read the parasitics at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

# Report on the extracted layout with the test ports held
set stage 6_final
source flow/lib/report.tcl
tee -file $reports/6_final_clock_setup.txt -quiet {report_clock_skew -setup -scenes slow}
tee -file $reports/6_final_clock_hold.txt -quiet {report_clock_skew -hold -scenes fast}
