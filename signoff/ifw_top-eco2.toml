# Vidin-IFW top at revision eco2 (eco1 and the event-log overflow), built from build/eco2/tree
include = "signoff/ifw_top.limits.toml"
design = "build/eco2/designs/ifw_top.json"
# The top holds the four lanes and STA, about 118,000 cells with the
# partitions' own, and its checks read the whole layout; every tool's
# time-out is given three times its length.
patience = 3

[files]
synth = "build/ifw_top-eco2/1_synth.v"
odb = "build/ifw_top-eco2/6_final.odb"
gds = "build/ifw_top-eco2/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco2/tree/constraints/ifw_top.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/tree/constraints/ifw_top.sdc"]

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

# Hardened partitions, as their routed views at this revision
[[macro]]
name = "flt_lane"
lef = "build/flt_lane-eco1/views/flt_lane.lef"
gds = "build/flt_lane-eco1/6_final.gds"
lib = { slow = "build/flt_lane-eco1/views/flt_lane_ss.lib", typical = "build/flt_lane-eco1/views/flt_lane_tt.lib", fast = "build/flt_lane-eco1/views/flt_lane_ff.lib" }

[[macro]]
name = "sta_stats"
lef = "build/sta_stats-eco2/views/sta_stats.lef"
gds = "build/sta_stats-eco2/6_final.gds"
lib = { slow = "build/sta_stats-eco2/views/sta_stats_ss.lib", typical = "build/sta_stats-eco2/views/sta_stats_tt.lib", fast = "build/sta_stats-eco2/views/sta_stats_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# The AHB-Lite slave ignores hburst and hprot and takes bursts as single
# transfers; BUSY and IDLE alike are answered OKAY with no effect, so only
# htrans[1] is read (interface specification, AHB-Lite slave).
[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "ignored by the AHB-Lite slave, as the specification says"

# Crossings between hclk and core_clk (the plan, Data flow, Phase and reset
# distribution, and Constraints and budgets): the bridge's four-phase
# request and acknowledge handshake, the reset status of each domain read
# by the other, and the interrupt. Each goes into an ifw_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_reg", "u_bridge_core.acknowledge_reg", "u_sta.irq"]
reason = "the bridge's request and acknowledge, and STA's interrupt, each into a two-flop ifw_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hclk_reset.u_sync.stage1_reg"]
reason = "hclk's asynchronous reset pin, into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage1_reg"]
reason = "core_clk's asynchronous reset pin, into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.reset_status_reg", "u_hclk_reset.reset_status_reg"]
reason = "each domain's reset status, read by the other through an ifw_sync"

# Words held by the handshake: the access that the request carries, and
# the answer that the acknowledge carries, are captured under the
# synchronized handshake signal and stay unchanged until it is answered.
[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write_reg", "u_ahb.request_wdata[*]_reg", "u_ahb.request_address[*]_reg"]
to = ["u_bridge_core.access_write_reg", "u_bridge_core.access_wdata[*]_reg", "u_bridge_core.access_address[*]_reg"]
reason = "the access, held by the AHB side until acknowledged, captured by the core side under its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.acknowledge_error_reg", "u_bridge_core.acknowledge_rdata[*]_reg"]
to = ["u_ahb.ahb_hreadyout_reg", "u_ahb.ahb_hresp_reg", "u_ahb.state[*]_reg", "u_ahb.ahb_hrdata[*]_reg"]
reason = "the answer, held by the core side until the request falls, captured by the AHB side under its synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# The ECO is a script on the base's routed database. The new flops are
# inside the lanes and STA, so the top's own netlist gains none and nothing
# is excepted here; the top takes the partitions' new views.
[frozen]
start = "build/ifw_top/6_final.odb"
keep = ["pins", "outline", "clock_tree"]

# Cells added and moved by the ECO, at most 1% of the top's own placed cells
[[goal]]
figure = "eco_changed_cells_pct"
value = "100.0 * (cells_added + cells_moved) / placed_cells"
max = 1.0
