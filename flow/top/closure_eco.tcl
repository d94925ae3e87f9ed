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
# Hold repair may take the HB delay cells, as after the tree. The global route already repaired
# hold with 5 ps of margin against a fresh read of these constraints, so only what is still
# negative is taken here.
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
# The detailed router rips up and routes again every regular wire that it reads, a pass over the
# whole die of about 45 minutes here (R15, R18). Every net that keeps its wires therefore goes to
# the router as special wiring, which it routes around and leaves as it is. Its guides are
# written out, because the router reads every guide as a net to route. The router also drops the
# regular wires of every net, special or not, so the held wires are detached from their nets
# until the next session puts them back.
set held_file [open $::env(ECO_HELD_FILE) w]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set held_entries 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [dict size $changed] == 0 || [$net isSpecial] || $wire == "NULL"
       || [dict exists $changed [$net getName]] } {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  puts $held_file [list [$net getName] [$wire length] [$wire getId] $guides]
  $net clearGuides
  $wire detach
  $net setSpecial
  incr held
  incr held_entries [$wire length]
}
close $held_file
utl::info FLW 993 "$held nets held as special wiring ($held_entries wire entries)"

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
