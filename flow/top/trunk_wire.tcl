# Wire of every core_clk trunk net of a vmu_top database, by layer
# Run as openroad -exit trunk_wire.tcl with TOP_DB and TOP_FLOW_DIR set.

if { ![info exists ::env(TOP_DB)] || ![file readable $::env(TOP_DB)] } {
  puts stderr "trunk_wire: FAIL, TOP_DB is unset or unreadable"
  exit 1
}
read_db $::env(TOP_DB)
set ::env(RESULTS_DIR) [file dirname $::env(TOP_DB)]
source $::env(TOP_FLOW_DIR)/trunk.tcl

set trunk [trunk_nets]
set total 0.0
foreach net $trunk {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    puts stderr "trunk_wire: FAIL, [$net getName] has no wire"
    exit 1
  }
  set lengths [wire_layer_lengths $net]
  set net_total 0
  set by_layer {}
  foreach layer [lsort [dict keys $lengths]] {
    set net_total [expr { $net_total + [dict get $lengths $layer] }]
    lappend by_layer "$layer [format %.2f [dict get $lengths $layer]]"
  }
  set total [expr { $total + $net_total }]
  puts [format "trunk_wire: %-20s %8.2f um  %s" [$net getName] $net_total [join $by_layer {, }]]
}
puts [format "trunk_wire: %d nets, %.2f um" [llength $trunk] $total]
