# vmu_tile: one Barrett lane, hardened once and placed in both rows of vmu_top

export VMU_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export VMU_CONSTRAINTS  = $(VMU_ROOT)/constraints
export VMU_SCRIPTS      = $(VMU_ROOT)/flow/scripts
export TILE_FLOW        = $(VMU_ROOT)/flow/tile

export DESIGN_NAME      = vmu_tile
export DESIGN_NICKNAME  = vmu_tile
export PLATFORM         = asap7
export NUM_CORES        = 8

# Synthesis
export VERILOG_FILES    = $(sort $(wildcard $(VMU_ROOT)/rtl/vmu_tile*.sv)) $(VMU_ROOT)/rtl/vmu_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE         = $(VMU_CONSTRAINTS)/vmu_tile_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER           = WC
export ASAP7_USE_VT     = LVT RVT SLVT
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
# Kept hierarchy maps each multiplier stage on its own: the worst stage had 289 ps of slack at
# synthesis, against 91 ps for flat mapping, which saved only 7% of the cells.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Corners for repair
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES)

# Floorplan
# The first routed tile had 2,286 um2 of cells (scan, taps, tree and hold buffers included), so
# 58% needs a core of 3,940 um2. With the outline relation W = (16 H + 299) / 24 of the unit's
# 8:3 die and 1.08 um margins, that is 59.616 x 70.74 um. H is a whole number of row pairs, so
# that the mirrored north row keeps its rails, and W a multiple of 0.432 um, on both the site and
# the M5 track grid.
export DIE_AREA         = 0 0 59.616 70.74
export CORE_AREA        = 1.08 1.08 58.536 69.66
export FOOTPRINT_TCL    = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(VMU_SCRIPTS)/scan_replace.tcl
export PDN_TCL          = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY    = 0.64
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(VMU_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(VMU_ROOT)/flow/scripts/connect_supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(VMU_ROOT)/flow/scripts/connect_supplies.tcl
export TNS_END_PERCENT  = 100
export HOLD_SLACK_MARGIN = 10

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(TILE_FLOW)/cts_repair.tcl
