include = "signoff/ifw_top.limits.toml"
design = "design.json"
# The top holds the four lanes and STA, about 118,000 cells with the
# partitions' own, and its checks read the whole layout; every tool's
# time-out is given three times its length.
patience = 3

[files]
synth = "build/ifw_top/1_synth.v"
odb = "build/ifw_top/6_final.odb"
gds = "build/ifw_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifw_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifw_top.sdc"]

# Scan ports, against the clock of their chain. The tester has the
# partitions' budget, 60% of the core period (the plan, Partition interfaces).
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.706]
output_ns = [0.0, 0.706]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.706]

# Scan shift keeps the functional port delays at its 10 ns period, the
# least of them being the verdict stream's.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Supply feed points, the chip's bumps over the M9 straps. Written by
# flow/power_sources.tcl from the top's floorplan.
[power]
sources.VDD = [["M9", 11.476, 51.570], ["M9", 11.476, 154.710], ["M9", 53.076, 51.570], ["M9", 53.076, 154.710], ["M9", 94.676, 51.570], ["M9", 94.676, 154.710], ["M9", 136.276, 51.570], ["M9", 136.276, 154.710], ["M9", 177.876, 51.570], ["M9", 177.876, 154.710], ["M9", 219.476, 51.570], ["M9", 219.476, 154.710], ["M9", 261.076, 51.570], ["M9", 261.076, 154.710], ["M9", 302.676, 51.570], ["M9", 302.676, 154.710], ["M9", 344.276, 51.570], ["M9", 344.276, 154.710], ["M9", 385.876, 51.570], ["M9", 385.876, 154.710], ["M9", 427.476, 51.570], ["M9", 427.476, 154.710], ["M9", 469.076, 51.570], ["M9", 469.076, 154.710], ["M9", 510.676, 51.570], ["M9", 510.676, 154.710], ["M9", 552.276, 51.570], ["M9", 552.276, 154.710], ["M9", 593.876, 51.570], ["M9", 593.876, 154.710]]
sources.VSS = [["M9", 32.276, 51.570], ["M9", 32.276, 154.710], ["M9", 73.876, 51.570], ["M9", 73.876, 154.710], ["M9", 115.476, 51.570], ["M9", 115.476, 154.710], ["M9", 157.076, 51.570], ["M9", 157.076, 154.710], ["M9", 198.676, 51.570], ["M9", 198.676, 154.710], ["M9", 240.276, 51.570], ["M9", 240.276, 154.710], ["M9", 281.876, 51.570], ["M9", 281.876, 154.710], ["M9", 323.476, 51.570], ["M9", 323.476, 154.710], ["M9", 365.076, 51.570], ["M9", 365.076, 154.710], ["M9", 406.676, 51.570], ["M9", 406.676, 154.710], ["M9", 448.276, 51.570], ["M9", 448.276, 154.710], ["M9", 489.876, 51.570], ["M9", 489.876, 154.710], ["M9", 531.476, 51.570], ["M9", 531.476, 154.710], ["M9", 573.076, 51.570], ["M9", 573.076, 154.710], ["M9", 614.676, 51.570], ["M9", 614.676, 154.710]]

# Hardened partitions, as their routed views
[[macro]]
name = "flt_lane"
lef = "build/flt_lane/views/flt_lane.lef"
gds = "build/flt_lane/6_final.gds"
lib = { slow = "build/flt_lane/views/flt_lane_ss.lib", typical = "build/flt_lane/views/flt_lane_tt.lib", fast = "build/flt_lane/views/flt_lane_ff.lib" }

[[macro]]
name = "sta_stats"
lef = "build/sta_stats/views/sta_stats.lef"
gds = "build/sta_stats/6_final.gds"
lib = { slow = "build/sta_stats/views/sta_stats_ss.lib", typical = "build/sta_stats/views/sta_stats_tt.lib", fast = "build/sta_stats/views/sta_stats_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
