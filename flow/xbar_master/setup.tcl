# Master partition settings

set top_module xbar_master
set clock_period_ps 1000
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Synthesis
set map_flavours {L R}
set repair_flavours {SL}
set black_boxes {}
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4

# Macros; the SRAM has a typical view only, which serves every corner
set sram_master fakeram7_256x32
set macro_lefs [list $platform_dir/lef/$sram_master.lef]
set sram_lib $platform_dir/lib/NLDM/$sram_master.lib
set macro_libs [dict create slow [list $sram_lib] typical [list $sram_lib] fast [list $sram_lib]]

# Floorplan
set target_utilization 0.53
set repair_allowance 0.12
set core_margin_um 1.08
set macro_halo_um 1.08

# Top-level geometry that fixes the partition's aspect
set top_channel_um 12.0
set top_spine_um 110.0
set top_edge_um 10.0

# Layers
set min_routing_layer M2
set max_routing_layer M6
set pin_layer M5
set supply_pin_layer M7

# Placement; the functional constraints hold the free ports at 0
set flow_free_ports {scan_en}
set place_density 0.58
set place_setup_margin_ps 25
set max_fanout 24
set max_slvt_share 0.28

# Buffer between each port and its logic, placed with the cells
set port_buffer BUFx2_ASAP7_75t_R
