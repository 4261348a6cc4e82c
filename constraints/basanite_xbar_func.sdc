# Basanite-XBAR functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Find the configuration clock gate's output in the flat netlist
set cfg_gate_out [get_pins -hierarchical *u_cfg_clock_gate*/GCLK]

# The configuration clock gate passes the high phase of every other clk pulse (cfgclk_en marks the core cycle that
# ends on a cfg_clk rising edge), so cfg_clk rises on clk edges 1 and 5 and falls on edge 2. It is created on the
# gate's output pin because the gated registers see only that pin.
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} $cfg_gate_out

# Clock margins
set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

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

# Hold test_mode at 0 so that the clock multiplexer selects clk. scan_clk then reaches no register, and no clock is
# defined on it in this mode.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en at 0 because it reaches every scan flip-flop and clock gate, and it never switches at speed. Shift
# timing is checked in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Slew limit on every pin, the partitions' inputs included, whose timing
# views state none. The kit's cells state 320 ps; a core reset net reached a
# partition's rst_n at 438 ps after the tree, unseen by repair.
set_max_transition 320 [current_design]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Master ports
set master_inputs [get_ports -filter "direction == input" mst*]
set master_outputs [get_ports -filter "direction == output" mst*]
set_input_delay {*}$core_outside -max 450 $master_inputs
set_input_delay {*}$core_outside -min 0 $master_inputs
set_output_delay {*}$core_outside -max 450 $master_outputs
set_output_delay {*}$core_outside -min 0 $master_outputs

# Slave ports
set slave_inputs [get_ports -filter "direction == input" slv*]
set slave_outputs [get_ports -filter "direction == output" slv*]
set_input_delay {*}$core_outside -max 650 $slave_inputs
set_input_delay {*}$core_outside -min 0 $slave_inputs
set_output_delay {*}$core_outside -max 650 $slave_outputs
set_output_delay {*}$core_outside -min 0 $slave_outputs

# Core reset, configuration clock enable and scan ports, with the master budget
set core_inputs [get_ports {rst_n cfgclk_en scan_in*}]
set_input_delay {*}$core_outside -max 450 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 450 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Configuration port and its reset, on cfg_clk
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg_outside -max 1000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 1000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
