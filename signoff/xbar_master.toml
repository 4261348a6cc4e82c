include = "signoff/xbar_master.limits.toml"
design = "designs/xbar_master.json"

[files]
synth = "build/xbar_master/1_synth.v"
odb = "build/xbar_master/6_final.odb"
gds = "build/xbar_master/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_master_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_master_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Master side: the top's 450 ps plus about 30 ps of its port buffer and edge wire
[[timing.port]]
name = "mst_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Spine side: flip-flop to pin, with 700 ps left for the top's transport cycle
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan shift: every port against scan_clk, 40% of the period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan chains stitched by placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement, so scan_out is tied low in the RTL and driven by the chains in the layout"
