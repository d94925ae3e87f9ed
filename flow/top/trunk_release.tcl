# core_clk trunk back as regular wiring after the detailed route

source $::env(TOP_FLOW_DIR)/held_wiring.tcl

set held [release_wiring $::env(RESULTS_DIR)/5_2_trunk_held.tcl]
utl::info FLW 967 "core_clk trunk: $held nets back as regular wiring"
