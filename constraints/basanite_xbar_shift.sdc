# Basanite-XBAR scan shift mode

# Scan shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Clock margins
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The window SRAMs have a typical view alone, so they get 10% each way. They are seen here only when the partitions
# are timed flat, and the partition's own constraints carry the same derate.
set typical_only [get_lib_cells -quiet */fakeram7_256x32]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# Hold test_mode at 1 so that the clock multiplexer selects scan_clk for every register, the configuration
# registers included. clk then reaches no register. scan_en stays free, so that both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Slew limit on every pin, the partitions' inputs included, whose timing
# views state none, as in func
set_max_transition 320 [current_design]

# Every port, 40% of the shift period outside
source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports -filter "direction == input && name != clk && name != scan_clk && name != test_mode" *]
set_input_delay {*}$shift_outside -max 4000 $shift_inputs
set_input_delay {*}$shift_outside -min 0 $shift_inputs
set_output_delay {*}$shift_outside -max 4000 [all_outputs]
set_output_delay {*}$shift_outside -min 0 [all_outputs]
