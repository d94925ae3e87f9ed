# Closure ECO of the routed vmu_top: port buffers, slew and hold, then an incremental route

# Routed and filled database of the base flow, with its extraction at both corners
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_START_DB)
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Routing layers as in the flow's global route (see route_hold.tcl)
source $::env(PLATFORM_DIR)/fastroute.tcl
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M7 0.0

# Sign-off's functional constraints, read fresh on the final tree
# Sign-off missed hold on the same operand inputs in both modes, and the shift mode's own paths
# passed, so the functional mode alone is repaired here.
set ::clock_tree_built 1
read_sdc $::env(VMU_CONSTRAINTS)/vmu_top_func.sdc
set_propagated_clock [all_clocks]

# Connections before the edits, to find the nets whose wires must go
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set before [$net getName] [net_signature $net]
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental

# Port buffers
# Sign-off wants a buffer at every port. Scan ports can still meet logic directly, because the
# chains are wired after the flow buffered the ports (R11: scan_in[6]).
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [$bterm getName] in {core_clk fab_clk} } {
    continue
  }
  # An input that nothing reads (ahb_htrans[0]) needs no buffer. One added there drives nothing
  # and would send the detailed router over the die again (run R18).
  set others [$net getITerms]
  if { [llength $others] == 0 } {
    continue
  }
  set buffered 1
  foreach iterm $others {
    if { ![regexp {^(BUFx|HB[0-9])} [[[$iterm getInst] getMaster] getName]] } {
      set buffered 0
    }
  }
  if { $buffered } {
    continue
  }
  # The port keeps its net, and the cells behind it move to a new one
  set name [string map {"\[" "_" "\]" ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$name"]
  set inner_net [odb::dbNet_create $block "port_net_$name"]
  foreach iterm $others {
    $iterm connect $inner_net
  }
  if { [$bterm getIoType] == "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr added
}
utl::info FLW 991 "$added port buffers"

# Slew, capacitance and hold at sign-off's reading
# Hold repair may take the HB delay cells, as after the tree. The global route already repaired
# hold with 5 ps of margin against a fresh read of these constraints, so only what is still
# negative is taken here: any new cell sends the detailed router over the whole die again, two
# passes of about 45 minutes at 12 threads.
repair_design

set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0 -max_buffer_percent 10
set_dont_use $hold_cells

report_worst_slack -max
report_worst_slack -min

# Only new and resized cells move in legalization
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name]
       && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    lappend fixed $inst
  }
}
foreach inst $fixed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved are taken off for the router
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [net_signature $net] } {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 992 "$rerouted nets to route again"

global_route -end_incremental

# Every pass of the detailed router sweeps the whole die, about 45 minutes at 12 threads even
# where nothing changed, so it runs only when a net lost its wires. Routed on top of the old
# wires, R15's 306 nets were still at 779 violations after three passes, and the third pass
# stopped with DRT-1231 on a skid register's D pin. So once any net must be routed, every
# signal wire goes and the router works from the global route's guides, as in the base flow,
# which converged in five passes.
set_routing_layers -signal M2-M7 -clock M4-M7
if { $rerouted > 0 } {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { ![$net isSpecial] && $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_DB)
