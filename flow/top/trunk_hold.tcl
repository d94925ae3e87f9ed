# core_clk trunk held as special wiring through the detailed route

source $::env(TOP_FLOW_DIR)/trunk.tcl
source $::env(TOP_FLOW_DIR)/held_wiring.tcl

set trunk [trunk_nets]
foreach net $trunk {
  if { [$net getWire] == "NULL" } {
    utl::error FLW 965 "trunk net [$net getName] has no wire ahead of the detailed route"
  }
}
set entries [hold_wiring $trunk $::env(RESULTS_DIR)/5_2_trunk_held.tcl]
utl::info FLW 966 "core_clk trunk: [llength $trunk] nets held as special wiring ($entries wire entries)"
