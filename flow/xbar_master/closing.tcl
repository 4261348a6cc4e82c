# Master partition closing settings

# Clock tree, in the first mapping flavour
set sram_clock_pin clk
set sram_clock_buffer BUFx8_ASAP7_75t_L
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter_um 40

# Repair after the tree
# The margin is 4 ps on top of the 8 ps hold uncertainty. Timed flat in the
# routed top at FF (runs/partition_hold_penalty.rst), the scan links from one
# partition register to the next read at most 0.004 ps worse than alone, which
# the margin covers; endpoints next to the partition's inputs read up to
# 26.6 ps worse, which it does not. A 10 ps margin put a buffer on nearly
# every scan link and ran out at 4,684 buffers.
set cts_setup_margin_ps 15
set hold_margin_ps 4
set hold_buffer_percent 30

# Routing
set route_layer_adjustment 0.25

# Keep room on M2 and M3 for pin access
# With 0.25 on every layer the global route put 36% on each of M2 and M3 and
# detailed routing spent about 40 minutes a pass on their end-of-line and
# spacing markers, while M5 and M6 stayed under 10%.
set route_layer_adjustments {M2 0.5 M3 0.4}
set route_setup_margin_ps 5
set route_end_iteration 64

# Fill, from the widest
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
