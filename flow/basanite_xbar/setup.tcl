# Top-level settings

set top_module basanite_xbar
set clock_port clk
set clock_period_ps 1000
set scan_enable_port scan_en

# Name no chain ports to the generic flow, which then neither takes ties off
# scan_out nor stitches by placement. The top's chains run through the
# partitions' own chains with lockup latches, and a later stage stitches them.
set scan_in_port none
set scan_out_port none

# Synthesis
set map_flavours {L R}
set repair_flavours {SL}
set black_boxes {xbar_master}
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4

# Partitions, read as their abstract and timing views. The window SRAM's Liberty is read too, because the
# partition's RTL, which the top's synthesis parses, names the SRAM.
set partition_master xbar_master
set partition_views [env_or PARTITION_VIEWS build/xbar_master]
set sram_lib $platform_dir/lib/NLDM/fakeram7_256x32.lib
set macro_lefs [list $partition_views/xbar_master.lef]
set macro_libs [dict create \
  slow [list $sram_lib $partition_views/xbar_master_slow.lib] \
  typical [list $sram_lib $partition_views/xbar_master_typical.lib] \
  fast [list $sram_lib $partition_views/xbar_master_fast.lib]]

# Floorplan
set channel_um 12.0
set spine_um 110.0
set edge_um 10.0
set core_margin_um 1.08
set macro_halo_um 1.08

# Power grid and bumps
set bump_pitch_um 50.0
set bump_pad_um 16.0

# Layers
set min_routing_layer M2
set max_routing_layer M7
set supply_pin_layer M9

# Placement; the functional constraints hold the free ports at 0
set place_site asap7sc7p5t
set flow_free_ports {scan_en test_mode}
set place_density 0.62
set place_setup_margin_ps 25

# Repair only the worst endpoints at the top: the grant cone misses by about
# 500 ps of logic depth, and a full repair of 3,484 endpoints ran past half an
# hour without converging.
set place_repair_tns_percent 0

# Then repair every endpoint with a bounded number of passes. On the placed
# top this took setup from -70.9 ps to -22.6 ps in about 11 minutes.
set place_second_repair_passes 20
set max_fanout 24
set max_slvt_share 0.28

# Buffer between each port and its logic, placed with the cells
set port_buffer BUFx2_ASAP7_75t_R

# Spine placement plan
# Design repair may buffer the nets into the port buffers, since the plan can
# put a port's driver well away from its pin (RSZ-3006 on a slave port ready).
set port_buffers_in_design_repair 1
set centre_density 0.40
# Centred 30 um east of the die's middle: centred on it, the placer put the
# alias masks and their compares at x = 238 to 281 um, and the requests of
# partitions 3 and 7 missed by up to 92 ps after the tree. Shifted, the masks
# stand at x = 287 to 309 um.
set centre_offset_um 30.0
set return_band_um 4.32
set west_band_um 20.0

# Partition inputs that several partitions share get one buffer a partition
# column, inside the spine at least this far from the partition rows, when the
# trees that feed them reach at most this many loads
set shared_input_buffer BUFx4f_ASAP7_75t_R
set shared_input_max_tree_loads 16
set shared_input_edge_margin_um 12.0
