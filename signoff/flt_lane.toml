include = "signoff/flt_lane.limits.toml"
design = "designs/flt_lane.json"

[files]
synth = "build/flt_lane/1_synth.v"
odb = "build/flt_lane/6_final.odb"
gds = "build/flt_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/flt_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flt_lane.sdc"]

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

# The refresh pointer's second visit comes 2^20 cycles after the first,
# beyond the main bench's budget, so a run of its own reaches it.
[[extra_bench]]
top = "ifw_tb"
files = ["rtl/sta/*.sv", "rtl/top/*.sv", "tb/ifw_tb.sv"]
plusargs = ["+test=refresh_long"]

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

# The verdict record's flag bit is 0 in the base revision (interface
# specification, verdict record), so each lane drives it from a tie cell.
[[allow]]
what = "constant_output"
names = ["vrd_data[5]"]
reason = "the verdict record's flag bit is 0 in the base revision"
