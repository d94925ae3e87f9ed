# vmu_top from the clock tree to GDS: the placement settings, then these

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The trunk, H-tree and column taps are built ahead of the tree builder, which then buffers only
# the register nets below the taps. The post-tree hook reads the SDC again and repairs timing.
export PRE_CTS_TCL      = $(TOP_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL     = $(TOP_FLOW_DIR)/tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE     = $(VMU_CONSTRAINTS)/vmu_top_flow.sdc
export TOP_TILE_SLOW_LIB = $(TILE_VIEWS)/vmu_tile_slow.lib
export HOLD_SLACK_MARGIN = 5
# Port delays count from the register nearest the mean clock arrival, chosen when the SDC is read.
# The flow's stages keep that choice while the parasitics change under it, and res_ready to the
# slices' clock-gate enables read +0.1 ps at the end of the global route but -10.3 ps on a fresh
# read of the same database. Setup is repaired to this margin to cover the difference.
export SETUP_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1

# Trunk route and early clock balance
# The early balance times the top flat with the tile's flow results and the clock gate Liberty
# copies of the flat checks. Its goal is the post-route balance's own (see top.mk).
export TOP_TILE_FINAL   = $(VMU_ROOT)/build/tile/results/asap7/vmu_tile/base
export FLAT_SEQ_LIB_DIR = $(VMU_ROOT)/build/flat/liberty
export EARLY_BALANCE_GOAL = 60

# Routing
# The core_clk trunk is held as special wiring through the detailed route.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_hold.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_release.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/trunk_hold.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/trunk_release.tcl

# Closure ECO
# Hold is repaired to this margin in both modes, so that sign-off reads at least 2 ps.
export CLOSURE_HOLD_MARGIN = 3

# Stream-out
# The tile's layout joins the GDS once the tile flow has written it. Until then its cell stays
# empty, and the top's GDS holds only the top's own shapes.
TILE_GDS               := $(VMU_ROOT)/build/tile/results/asap7/vmu_tile/base/6_final.gds
ifneq ($(wildcard $(TILE_GDS)),)
export ADDITIONAL_GDS   = $(TILE_GDS)
else
export GDS_ALLOW_EMPTY  = fakeram.*|vmu_tile
endif
