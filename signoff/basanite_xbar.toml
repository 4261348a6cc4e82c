include = ["signoff/basanite_xbar.limits.toml", "signoff/basanite_xbar.bumps.toml"]
design = "design.json"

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
lef = "build/xbar_master/xbar_master.lef"
gds = "build/xbar_master/6_final.gds"
lib = { slow = "build/xbar_master/xbar_master_slow.lib", typical = "build/xbar_master/xbar_master_typical.lib", fast = "build/xbar_master/xbar_master_fast.lib" }
