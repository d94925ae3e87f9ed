# core_clk trunk of vmu_top, routed ahead of the signals and held as it is by every later stage

source $::env(TOP_FLOW_DIR)/trunk.tcl

set trunk [trunk_nets]
set trunk_names [dict create]
foreach net $trunk {
  dict set trunk_names [$net getName] 1
}

# Clock buffers and gates stay where the tree put them
proc clock_cells { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV)} $master] } {
      set output [$inst findITerm Y]
    } elseif { [string match ICG* $master] && [[$iterm getMTerm] getName] == "CLK" } {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    lappend found $inst
    if { [$output getNet] != "NULL" } {
      lappend found {*}[clock_cells [$output getNet]]
    }
  }
  return $found
}
set firm 0
foreach root [list [[$block findBTerm core_clk] getNet] [[$block findBTerm fab_clk] getNet]] {
  foreach inst [clock_cells $root] {
    $inst setPlacementStatus FIRM
    incr firm
  }
}

# Trunk rule
# The trunk keeps the default width, because M6 and M7 allow only 32 nm or 160 nm and up, and gets
# a free track on each side (96 nm between edges) against coupling from the signals beside it.
# The derivation is in the plan's clock section. Below M6 the rule names the layers' own minimum
# spacing: with no spacing given there, the detailed router added no minimum-area patch to the
# trunk's via stacks and reported none missing, and sign-off found 100 such shapes on M2 to M6
# and 21 V1 enclosure errors under them (R38).
set spacing {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  if { $name in {M6 M7} } {
    lappend spacing $name [expr { (2 * [$layer getPitch] - [$layer getWidth]) / double($dbu) }]
  } else {
    lappend spacing $name [expr { [$layer getSpacing] / double($dbu) }]
  }
}
create_ndr -name clk_trunk -spacing $spacing
set rule [$block findNonDefaultRule clk_trunk]
foreach net $trunk {
  $net setNonDefaultRule $rule
}
set_dont_touch [lmap net $trunk { get_nets [$net getName] }]
utl::info FLW 953 "core_clk trunk: [llength $trunk] nets, rule clk_trunk (spacing $spacing), $firm clock cells FIRM"

# Trunk route
# Every other net is special while the trunk is routed, so that both routers take the trunk alone.
# The global route has no capacity below M6, which puts the trunk on M6 and M7 with only pin access
# below. The detailed route over the whole die takes about ten minutes at ten threads.
set others {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $trunk_names [$net getName]] } {
    continue
  }
  $net setSpecial
  lappend others $net
}
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M5 1.0
set_global_routing_layer_adjustment M6-M7 0.25
global_route -verbose
set threads [thread_count]
set_thread_count 10
detailed_route -output_drc $::env(REPORTS_DIR)/4_trunk_drc.rpt -droute_end_iter 16 -verbose 1
set_thread_count $threads
foreach net $others {
  $net clearSpecial
}

# The global router keeps its layer settings in the database, so the floorplan's are set again.
# They are the platform's fastroute.tcl for M2 to M7, written out because ORFS clears the routing
# layer variables that it reads before the tree stage (R36 stopped here).
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

set violations 0
if { [file exists $::env(REPORTS_DIR)/4_trunk_drc.rpt] } {
  set report [open $::env(REPORTS_DIR)/4_trunk_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
if { $violations > 0 } {
  utl::error FLW 954 "core_clk trunk: $violations routing violations, see 4_trunk_drc.rpt"
}

# Trunk wire by layer
set unrouted 0
set layer_length [dict create]
foreach net $trunk {
  if { [$net getWire] == "NULL" } {
    incr unrouted
    continue
  }
  dict for { name length } [wire_layer_lengths $net] {
    dict set layer_length $name [expr { [dict exists $layer_length $name] ? [dict get $layer_length $name] + $length : $length }]
  }
}
if { $unrouted > 0 } {
  utl::error FLW 955 "core_clk trunk: $unrouted nets without a wire after the detailed route"
}
# Minimum-area patches
# Every trunk net reaches its driver's M1 pin through a via stack whose M2 landing (28 x 18 nm) is
# under M2's minimum area, so a trunk without patches has skipped the rule (R38: none, and 100
# minimum-area shapes at sign-off).
source $::env(TOP_FLOW_DIR)/held_wiring.tcl
set layers [dict create]
foreach layer [$tech getLayers] {
  dict set layers [$layer getId] $layer
}
set patches 0
foreach net $trunk {
  incr patches [llength [wire_patches [$net getWire] $layers]]
}
if { $patches == 0 } {
  utl::error FLW 957 "core_clk trunk: no minimum-area patch on any of its [llength $trunk] nets"
}
utl::info FLW 958 "core_clk trunk: $patches minimum-area patches"

set total 0.0
set by_layer {}
foreach name [lsort [dict keys $layer_length]] {
  set total [expr { $total + [dict get $layer_length $name] }]
  lappend by_layer "$name [format %.1f [dict get $layer_length $name]]"
}
utl::info FLW 956 "core_clk trunk wire [format %.1f $total] um: [join $by_layer {, }]"

# Trunk parasitics, for the early balance
# The placement estimate times clock nets on M5 at 19 ohm/um, which put the quarter buffers' loads
# about 70 ps late against this extraction on the first trunk route (R34).
# OpenRCX orders each net's wire again as it extracts, and drops the router's patches from it: in
# R39 the trunk had 118 patches after its route and none in the stage's database. The extraction
# therefore runs in a session of its own, on a copy of this database.
set copy $::env(RESULTS_DIR)/4_trunk_extract.odb
set script $::env(RESULTS_DIR)/4_trunk_extract.tcl
write_db $copy
set out [open $script w]
puts $out [join [list \
  [list read_db $copy] \
  [list source $::env(TOP_FLOW_DIR)/trunk.tcl] \
  [list extract_parasitics -ext_model_file $::env(RCX_RULES)] \
  {write_spef -nets [lmap net [trunk_nets] { get_nets [$net getName] }] $trunk_spef}] "\n"]
close $out
set openroad [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad" }]
if { [catch { exec $openroad -no_init -no_splash -exit $script >& $::env(RESULTS_DIR)/4_trunk_extract.log } message] } {
  utl::error FLW 959 "core_clk trunk: extraction failed, see 4_trunk_extract.log: $message"
}
if { ![file exists $trunk_spef] || [file size $trunk_spef] == 0 } {
  utl::error FLW 959 "core_clk trunk: extraction wrote no $trunk_spef"
}
file delete $copy
