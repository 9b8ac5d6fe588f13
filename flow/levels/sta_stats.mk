# sta_stats settings
DESIGN_TOP = sta_stats
RTL_FILES = $(COMMON_RTL) $(sort $(wildcard $(RTL_ROOT)/sta/*.sv))
MACROS = fakeram_256x64
HARDENED_BLOCKS =
ABC_SCRIPT = $(ABC_AREA_SCRIPT)

# floorplan
CORE_UTILIZATION = 0.52
DIE_HEIGHT = 144.72
DIE_WIDTH =
CORE_MARGIN = 1.08
MACRO_HALO = 2.0
TOP_ROUTING_LAYER = M6
RESERVED_M6_EVERY = 0
GRID_SCRIPT = partition_grid.tcl
STRAP_PITCH = 5.376
M5_STRAP_WIDTH = 0.12
M5_STRAP_SPACING = 0.072
M5_STRAP_OFFSET = 1.524
M6_STRAP_WIDTH = 0.288
M6_STRAP_SPACING = 0.096
M6_STRAP_OFFSET = 1.5

# placement
PLACE_DENSITY = 0.70

# detailed routing
# On STA the router took 20 to 30 minutes an iteration and removed about a
# quarter of the violations in each, from 20,301 after the first. The first
# full pass stops after the third iteration and leaves the rest to closure.
ROUTE_END_ITERATION = 2
