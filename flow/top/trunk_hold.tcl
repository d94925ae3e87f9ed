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
# The trunk's via stacks need the patches of its own route (trunk_route.tcl); R39 reached this
# point without any, after the tree stage's extraction had dropped them.
if { $::held_patches == 0 } {
  utl::error FLW 964 "core_clk trunk: no minimum-area patch on its wires ahead of the detailed route"
}
