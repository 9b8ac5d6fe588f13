# Extraction of a routed database for the ECO stage, in a session of its
# own. OpenRCX rewrites the wires of the database that it extracts and drops
# the router's patches: on the lane's routed database, an incremental
# detailed route after extraction in the same session counted 800,368
# violations halfway through its first iteration, and 38 without it (the
# route's own 38), run eco-t5 in runs/eco.rst. The ECO session reads this
# SPEF and keeps the database as routed.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/extract.tcl
read_db $::env(ECO_DB)
read_timing
extract_with_cuts $::env(ECO_SPEF)
