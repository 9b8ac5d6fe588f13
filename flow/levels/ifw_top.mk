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
# Repair buffers on nets across a partition land over it and are legalised
# into the nearest rows, up to 73 um away in a channel or 136 um in the band.
PLACE_MAX_DISPLACEMENT = 80 140

# clock trunk and tree
CLOCK_TRUNK_SCRIPT = levels/ifw_top_clock.tcl
CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
CLOCK_TAP_BUFFER = BUFx12_ASAP7_75t_L
CLOCK_TRUNK_SPACING = 60
CLOCK_DELAY_STEP_PS = 22
# Global routing spent round after round of 30 iterations taking the tree
# roots' double spacing away (GRT-0273 on clkbuf_top_root_net), as it did
# in the lane, so the top's tree is also built without it.
CTS_EXTRA_OPTIONS = -apply_ndr none

# routing
# Hold repair at global route adds buffers on the ingress ports, whose
# registers sit in the band's west 40 um beside their 1,360 pins, and in a
# trial the incremental route then overflowed there (4,022, all of it in
# the west 40 um). The rest is left to the detailed router, an open item of
# closure.
ROUTE_ALLOW_CONGESTION = 1
# In run cts-3 the repair at global route had not finished its first pass
# of repair_design over 40,288 nets after 30 minutes and was stopped. The
# top skips it in this pass, so that it reaches its detailed route, GDS and
# sign-off; its timing after the route is left to sign-off and to closure.
ROUTE_REPAIR = 0

# detailed routing
# The top's router, at eight threads beside two partitions' routes, had not
# finished its first iteration after 85 minutes (a trial on the cts-3
# database, without repair at global route), and the lane's second and
# third iterations each took as long as its first. In this pass the top
# stops after its first iteration (iteration 0: the router runs iterations
# 0 to this number), to reach GDS and sign-off however dirty the result;
# its overflow is the closure's to remove.
ROUTE_END_ITERATION = 0

# The detailed router repeats its result exactly only at a fixed thread
# count, and the routing stamp holds it, so the level pins its own.
FLOW_THREADS = 8
