include = ["signoff/basanite_xbar.limits.toml", "signoff/basanite_xbar.bumps.toml"]
design = "design.json"

# The single-threaded timing audit of each mode took about 90 minutes on the routed top (3,425 ports)
patience = 16

# Folder of the sign-off runs, where the partition's own run is read
[vars]
signoff_out = "build/signoff"

[files]
synth = "build/basanite_xbar/1_synth.v"
odb = "build/basanite_xbar/6_final.odb"
gds = "build/basanite_xbar/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/basanite_xbar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/basanite_xbar_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "xbar_master"
report = "$signoff_out/xbar_master/report.json"
lef = "build/xbar_master/xbar_master.lef"
gds = "build/xbar_master/6_final.gds"
lib = { slow = "build/xbar_master/xbar_master_slow.lib", typical = "build/xbar_master/xbar_master_typical.lib", fast = "build/xbar_master/xbar_master_fast.lib" }

# Lockup latches where each top chain enters and leaves its partition
[[allow]]
what = "latch"
names = ["scan_lockup_entry*", "scan_lockup_exit*"]
reason = "DLLx1 lockup latches, transparent while their clock is low, that the scan stage puts where each top chain enters and leaves a partition, so that skew between the top's and a partition's clock cannot break hold while shifting"

# Word-aligned configuration addresses
[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "configuration registers are 32-bit words, so the two low address bits of the AXI4-Lite port are not decoded"

# Chains stitched after placement
[[inserted]]
hold = { scan_en = 0, "u_master*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage rewires scan_in and scan_out from the partitions to the top's own chains after placement, and each partition's scan_in then comes from a lockup latch in place of the port; all of them only shift while scan_en is 1, and each partition's scan_in reaches nothing but its first scan flip-flop's SI, which scan_en at 0 deselects"
