# Routing layers back to M2 to M7, and scan controls free, for the stages after global route
set_routing_layers -signal M2-M7 -clock M4-M7
unset_case_analysis [get_ports {scan_en scan_mode}]

# Trunk wires back on their nets
set block [ord::get_db_block]
set trunk_wires [open $::env(RESULTS_DIR)/5_1_trunk_wires.tcl]
set restored 0
while { [gets $trunk_wires line] >= 0 } {
  lassign $line name entries wire_id
  set net [$block findNet $name]
  set wire [odb::dbWire_getWire $block $wire_id]
  if { $net == "NULL" || [$net getWire] != "NULL" || $wire == "NULL" || [$wire getNet] != "NULL"
       || [$wire length] != $entries } {
    utl::error FLW 969 "trunk wire of $name is missing or changed after the global route"
  }
  $wire attach $net
  incr restored
}
close $trunk_wires
utl::info FLW 969 "core_clk trunk: $restored wires back on their nets"
