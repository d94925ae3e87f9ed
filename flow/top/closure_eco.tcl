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
set ::clock_tree_built 1
read_sdc $::env(VMU_CONSTRAINTS)/vmu_top_func.sdc
set_propagated_clock [all_clocks]

# Clock balance
# Vt swaps in the top's tree, chosen on flat timing by clock_balance.tcl. They come ahead of the
# snapshot below, because they keep every pin and wire, so their nets need no new route. Hold
# repair then sees the balanced tree.
set balance_in [open $::env(CLOCK_BALANCE_FILE)]
set balance_swaps [split [string trim [read $balance_in]] "\n"]
close $balance_in
foreach swap $balance_swaps {
  lassign $swap name from to
  set inst [$block findInst $name]
  if { $inst == "NULL" || [[$inst getMaster] getName] ne $from } {
    utl::error FLW 998 "clock balance: $name is not a $from in this database"
  }
  $inst swapMaster [[ord::get_db] findMaster $to]
  utl::info FLW 998 "clock balance: $name from $from to $to"
}
utl::info FLW 999 "clock balance: [llength $balance_swaps] cells swapped"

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
# Hold is repaired in both modes to CLOSURE_HOLD_MARGIN on the flow's extraction, which read
# within 0.1 ps of sign-off's on R32's closed top. The shift mode's constraints differ from the
# functional ones only in the clock periods, the case analysis on scan_en and scan_mode and the
# maximum port delays, so each is read over the other. Repair in the functional mode alone, to
# 0 ps, left the shift mode's scan link from bank 3 to lane 14 at +0.1 ps (R33). Hold repair may
# take the HB delay cells, as after the tree.
repair_design

set hold_margin $::env(CLOSURE_HOLD_MARGIN)
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
foreach mode {func shift func} {
  read_sdc $::env(VMU_CONSTRAINTS)/vmu_top_$mode.sdc
  set_propagated_clock [all_clocks]
  utl::info FLW 990 "hold repair in $mode to $hold_margin ps"
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
  report_worst_slack -min
}
set_dont_use $hold_cells

# Buffers on links that both modes share could cost functional setup, which is repaired back
# to 0 ps. On a tree that needs none, this changes nothing.
repair_timing -setup -setup_margin 0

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
set changed {}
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
    dict set changed $name 1
  }
}
utl::info FLW 992 "[dict size $changed] nets to route again"

global_route -end_incremental

# Held wiring
# Every net that keeps its wires goes to the router as special wiring, because it would otherwise
# rip up and route again the whole die, a pass of about 45 minutes here (R15, R18).
source $::env(TOP_FLOW_DIR)/held_wiring.tcl
set keep {}
foreach net [$block getNets] {
  if { [dict size $changed] == 0 || [$net isSpecial] || [$net getWire] == "NULL"
       || [dict exists $changed [$net getName]] } {
    continue
  }
  lappend keep $net
}
set held_entries [hold_wiring $keep $::env(ECO_HELD_FILE)]
utl::info FLW 993 "[llength $keep] nets held as special wiring ($held_entries wire entries)"

set_routing_layers -signal M2-M7 -clock M4-M7

# Pin access
# Resized and new cells come without access points while the rest keep the base route's, and
# with that mix the router crashed as it wrote them back (dbITerm::setAccessPoint). Every cell's
# access is cleared, so the router works it out again for all of them.
if { [dict size $changed] > 0 } {
  set slots 0
  set masters {}
  foreach inst [$block getInsts] {
    set slots [expr { max($slots, [$inst getPinAccessIdx] + 1) }]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for { name master } $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for { set slot 0 } { $slot < $slots } { incr slot } {
          $mpin clearPinAccess $slot
        }
      }
    }
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
}
write_db $::env(ECO_ROUTED_DB)
