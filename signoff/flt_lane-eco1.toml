# FLT lane at revision eco1 (safety-class forwarding), built from build/eco1/tree
include = "signoff/flt_lane.limits.toml"
design = "build/eco1/designs/flt_lane.json"

[files]
synth = "build/flt_lane-eco1/1_synth.v"
odb = "build/flt_lane-eco1/6_final.odb"
gds = "build/flt_lane-eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco1/tree/constraints/flt_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/tree/constraints/flt_lane.sdc"]

# Partition port budget: every port is registered next to its pin, so 60%
# of the period is left to the top (the plan, Partition interfaces). The
# least input delay, 25 ps, is the clock-to-output of the top's register
# that drives each functional input (the SDC says more).
[[timing.port]]
name = "*"
input_ns = [0.025, 0.706]
output_ns = [0.0, 0.706]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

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

# The partitions take their reset already synchronized from the top, whose
# synchronizer bypass is the only user of test_mode; the port keeps the
# partitions' test interface alike.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is used only by the top's reset synchronizer bypass"

# The ECO is a script on the base's routed database. The flag's register
# is the one new flop, and it joins an existing clock leaf and scan chain.
[frozen]
start = "build/flt_lane/6_final.odb"
keep = ["pins", "outline", "clock_tree"]
except = ["vrd_data[5]_reg"]
reason = "the verdict record's flag bit is a register from eco1 on, where the base drove it from a tie cell"

# Cells added and moved by the ECO, at most 1% of the partition's placed cells
[[goal]]
figure = "eco_changed_cells_pct"
value = "100.0 * (cells_added + cells_moved) / placed_cells"
max = 1.0
