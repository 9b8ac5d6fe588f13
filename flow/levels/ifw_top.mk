# ifw_top settings
DESIGN_TOP = ifw_top
RTL_FILES = $(COMMON_RTL) $(sort $(wildcard $(RTL_ROOT)/flt/*.sv)) $(sort $(wildcard $(RTL_ROOT)/sta/*.sv)) \
  $(sort $(wildcard $(RTL_ROOT)/top/*.sv))
MACROS =
HARDENED_BLOCKS = flt_lane sta_stats
ABC_SCRIPT = $(ABC_AREA_SCRIPT)

# floorplan
# The partition row (STA, then lanes 0 to 3) stands on the ingress band and
# reaches the core's north edge. Its origins are multiples of 8.64 um in y
# and 0.432 um in x, where the rows, the M2 to M6 tracks and the sites of
# both levels coincide. The band's 59 um hold the 1,360 ingress pins and,
# at the crossbar, about 1,470 nets along it on M4 and M6.
ROW_SOUTH = 60.48
DIE_HEIGHT = 206.28
# 8.64 um channels make the lane pitch 116.64 um, 13.5 pitches of the M7
# straps, so a channel holds a pair of them either about its middle or
# about its edges, and its rails reach them through the M4 stripes.
CHANNEL_WIDTH = 8.64
# The east region beyond lane 3 is 34.5 um wide.
DIE_WIDTH = 632.88
CORE_MARGIN = 1.08
MACRO_HALO = 1.08
CORE_UTILIZATION =
TOP_ROUTING_LAYER = M7
RESERVED_M6_EVERY = 0
GRID_SCRIPT = top_grid.tcl

# placement
PLACE_DENSITY = 0.5
# The channels hold the spine's registers and the repeaters of the nets
# that run along them or cross the lanes, so repair and tree buffers placed
# in a fence join it (flow/levels/ifw_top_regions.tcl). So do the ingress
# control pins' buffers in the ports' control fence beside them.
FENCE_JOIN_REGIONS = spine_* merge port_control
# The spine stages' fences come after global placement.
PLACE_SCRIPT = levels/ifw_top_place.tcl
# Repair buffers on nets across a partition land over it and are legalised
# into the nearest rows, up to 73 um away in a channel or 136 um in the band.
PLACE_MAX_DISPLACEMENT = 80 140

# clock trunk and tree
CLOCK_TRUNK_SCRIPT = levels/ifw_top_clock.tcl
# the groups' balance, at the tree and again after global routing
# (levels/ifw_top_route.tcl)
CLOCK_PROCS_SCRIPT = levels/ifw_top_clock_procs.tcl
CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
CLOCK_TAP_BUFFER = BUFx12_ASAP7_75t_L
CLOCK_TRUNK_SPACING = 60
# a BUFx12 delay stage driving the next one, at SS with placement parasitics
CLOCK_DELAY_STEP_PS = 23
# Global routing spent round after round of 30 iterations taking the tree
# roots' double spacing away (GRT-0273 on clkbuf_top_root_net), as it did
# in the lane, so the top's tree is also built without it.
CTS_EXTRA_OPTIONS = -apply_ndr none
# The gates whose enables miss their clock-gating checks drive their
# registers directly, copied by location (levels/ifw_top_clock.tcl): up
# to 16 registers within 16 um on an ICGx4. With every gate copied at 24
# registers within 24 um (trial g1), the ports' data gates gained 10 to
# 20 ps and the staging gate 35 ps, but 76 clock pins read up to 67.9 ps
# of slew at TT and the port registers spread 85.4 ps from their mean.
CTS_GATE_DIRECT_GATES = u_port*.u_port_data_gate.u_icg u_port*.u_port_user_gate.u_icg u_table.g_staging*.u_gate.u_icg
CTS_GATE_DIRECT_SINKS = 16
CTS_GATE_DIRECT_UM = 16
CTS_GATE_DIRECT_MASTER = ICGx4_ASAP7_75t_L

# routing
# Over a lane only the spine's reserved M6 tracks are open. Global routing
# gets them as a cut of the lanes' M6 capacity and the detailed router as
# obstructions (levels/ifw_top_route.tcl, runs/ifw_top_capacity.rst).
ROUTE_SCRIPT = levels/ifw_top_route.tcl
# The core clock's groups are balanced again after a first global route,
# on its parasitics (route_clock_balance, runs/ifw_top_route8.rst).
ROUTE_CLOCK_BALANCE = 1
# The legaliser moves repair buffers off the lanes into the channel beside,
# which can be across the lane from the buffer before: in route-8, 23 of
# the 35 slew misses after repair were such segments of up to 213 um
# (probe slew_where, runs/ifw_top_route8.rst). Repair runs again on them.
ROUTE_REPAIR_DESIGN_PASSES = 3
# M6 carries no cell pins here: over the lanes it is the spine's alone, and
# in the band it takes the long nets along the band. The flow's 25% cut
# left two of the three open tracks in a gcell over a lane.
ROUTE_LAYER_ADJUSTMENTS = M6 0
ROUTE_ALLOW_CONGESTION = 1
# The clock gates' enables lose setup slack from this route's parasitics
# to the extracted ones, where other paths do not. In trial g2 (probe
# endpoint_slacks, runs/ifw_top_route11.rst) 150 endpoints stood under
# 80 ps after the repair at global route, among them every endpoint that
# missed setup once extracted; the ports' data and user gates lost a
# median of 40 and 37 ps (at most 50), the scan outputs 39, the staging
# gates 76 to 78 ps, and the merge FIFOs' counters about 0. The repair at
# global route works to a margin that covers the staging gates' loss.
ROUTE_SETUP_MARGIN = 80
# Hold slack falls from the repair at global route to the extraction as
# well: in route-11 the repair met its 8 ps margin, the incremental route
# and legalisation after it left -5.7 ps at SS and -12.2 ps at FF, and the
# routed, extracted top read -41.0 and -35.8 ps (the scan inputs into the
# band registers under the lanes, whose clocks stand up to 142 ps after
# the port registers' that the input delay counts from, and the port
# registers into the head buffer across their gates; the flow's reports,
# runs/ifw_top_route11.rst). Sign-off read -17.4 ps at FF in func and
# -40.0 ps at SS in shift, so the worst endpoints lost 25 and 48 ps from
# the repair's margin. That loss sits on few endpoints, and a margin set
# for it binds them all: on full-5's balanced database (the global route's
# parasitics, before repair) 13,135 endpoints stood under 40 ps, 8,550 of
# them scan inputs fed by a neighbouring register, against 2,040 under 15
# ps (891 scan inputs) and 846 under 8 ps. The hold repair works with one
# incremental global route per buffer (0.9 s each in a probe of 266
# buffers), and with placement parasitics a 40 ps margin took 10,797
# buffers, 29% of the top's cells; no run with 40 ps (route-12, full-2 to
# full-4) finished that repair within its session. 15 ps covers the
# worst function endpoint's loss in part; what the extraction leaves
# under 0 is sign-off's to read (runs/ifw_top_hold_margin.rst).
ROUTE_HOLD_MARGIN = 15

# repair_design's incremental global routes end congested here (GRT-0115
# after each of full-5's three passes), and each buffer of the timing
# repair after them then ran the global router's overflow loop: full-5's
# hold repair was in FastRoute's maze loop at its stack sample, more than
# 50 minutes in, against 0.9 s a buffer in a probe on a route without
# overflow (runs/ifw_top_hold_margin.rst). The block is routed globally
# again before the timing repair, which the route phase's own first
# global route does without overflow.
ROUTE_TIMING_REROUTE = 1

# No ECO stage (ECO_REPAIR stays 0). On route-11 (trial r11e) the stage's
# incremental global route stopped its setup repair at the first move
# (GRT-0703), and with the level routed globally again after the edits
# (ECO_GLOBAL_ROUTE=full) the routed top read setup -92.9 ps and hold
# -39.0 ps at FF with new slew misses up to 635 ps, against route-11's
# -74.2 and -35.8 ps without the stage (runs/ifw_top_route11.rst).

# The detailed router repeats its result exactly only at a fixed thread
# count, which the routing stamp holds, so the level pins its own. Route-8
# ran at twelve; eight leave room for a lane's run beside it.
FLOW_THREADS = 8
