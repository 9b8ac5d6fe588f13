# STA stats at revision eco2 (event-log overflow), built from build/eco2/tree
include = "signoff/sta_stats.limits.toml"
design = "build/eco2/designs/sta_stats.json"

[files]
synth = "build/sta_stats-eco2/1_synth.v"
odb = "build/sta_stats-eco2/6_final.odb"
gds = "build/sta_stats-eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco2/tree/constraints/sta_stats.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/tree/constraints/sta_stats.sdc"]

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
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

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

# The ECO is a script on the base's routed database. Its two new flops,
# the overflow bit and its interrupt enable, join existing clock leaves and
# scan chains.
[frozen]
start = "build/sta_stats/6_final.odb"
keep = ["pins", "outline", "clock_tree"]
except = ["u_table.overflow_reg", "u_table.irq_enable[2]_reg"]
reason = "STA_STATUS[2] and its enable STA_IRQ_EN[2] are registers new in eco2"

# Cells added and moved by the ECO, at most 1% of the partition's placed cells
[[goal]]
figure = "eco_changed_cells_pct"
value = "100.0 * (cells_added + cells_moved) / placed_cells"
max = 1.0
