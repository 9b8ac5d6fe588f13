# sta_stats settings
DESIGN_TOP = sta_stats
RTL_FILES = $(COMMON_RTL) $(sort $(wildcard $(RTL_ROOT)/sta/*.sv))
MACROS = fakeram_256x64
HARDENED_BLOCKS =
ABC_SCRIPT = $(ABC_AREA_SCRIPT)

# floorplan
CORE_UTILIZATION = 0.52
DIE_HEIGHT = 144.72
# Fixed at the width that 52% start utilization gave the route-2 netlist
# (ceil to a multiple of 0.432 um), as the RTL freeze fixes the outline.
DIE_WIDTH = 128.304
CORE_MARGIN = 1.08
MACRO_HALO = 2.0
TOP_ROUTING_LAYER = M6
RESERVED_M6_EVERY = 0
GRID_SCRIPT = partition_grid.tcl
# Straps every 2.688 um: at 5.376 STA's first sign-off run read 1.07% of
# drop on VDD against the partition's 0.5% share. Nine tenths of the power
# is the SRAMs' (about 4.9 mW each as sign-off counts them), drawn through
# the M5 straps over each SRAM from the M6 crossings, so halving the pitch
# of both doubles the straps over an SRAM and quadruples the crossings.
STRAP_PITCH = 2.688
M5_STRAP_WIDTH = 0.12
M5_STRAP_SPACING = 0.072
M5_STRAP_OFFSET = 1.524
M6_STRAP_WIDTH = 0.288
M6_STRAP_SPACING = 0.096
M6_STRAP_OFFSET = 1.5

# placement
PLACE_DENSITY = 0.70

# repair
# Hold inside a partition can read 4 to 6 ps worse in flat timing than in
# the partition's own sign-off, so its hold repair keeps that much more
# margin than the flow's 8 ps.
HOLD_MARGIN = 14

# detailed routing
# On STA the router took 20 to 30 minutes an iteration at first and left
# 2,694 violations after its third. It now runs to 20 iterations, which
# bounds the run to what one working session can wait for.
ROUTE_END_ITERATION = 20

# The detailed router repeats its result exactly only at a fixed thread
# count, and the routing stamp holds it, so the level pins its own.
FLOW_THREADS = 6
