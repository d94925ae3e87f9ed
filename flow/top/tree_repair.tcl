# Table banks, register balance and timing repair of vmu_top, after clock tree synthesis

# The flow sources this file inside a procedure, and the procedures below share these
global block db dbu columns margin tile_width channel tile_master bank_master tile_insertion

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(TOP_FLOW_DIR)/plan.tcl

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tile insertion delay
# The tile's Liberty gives its clock pin to flip-flop delay as min and max clock tree paths.
# The registers are balanced to the mean of the two.
set lib_in [open $::env(TOP_TILE_SLOW_LIB)]
set lib_text [read $lib_in]
close $lib_in
set tree_paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $lib_text]
set tile_delays {}
foreach { match value } $tree_paths {
  lappend tile_delays $value
}
if { [llength $tile_delays] == 0 } {
  utl::error FLW 973 "no clock tree path in $::env(TOP_TILE_SLOW_LIB)"
}
set tile_insertion [expr { [tcl::mathop::+ {*}$tile_delays] / [llength $tile_delays] }]

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Tile flip-flop arrivals by column, from the tile clock pins
proc tile_flop_arrivals { } {
  global block columns tile_master tile_insertion
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    if { [$inst getMaster] != $tile_master } {
      continue
    }
    set pin [get_pins "[$inst getName]/core_clk"]
    set column [tile_column $inst]
    dict lappend arrivals $column [expr { [get_property $pin arrival_max_rise] + $tile_insertion }]
  }
  return $arrivals
}

proc tile_column { inst } {
  global dbu margin tile_width channel columns
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  return [expr { max(0, min($columns - 1, int(($x - $margin) / ($tile_width + $channel)))) }]
}

# Register clock pins by leaf net, with their column and arrival at SS
proc leaf_arrivals { } {
  global dbu margin tile_width channel columns tile_master bank_master
  set leaves [dict create]
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if { [$inst getMaster] == $tile_master || [$inst getMaster] == $bank_master } {
      continue
    }
    set column [tile_column $inst]
    set name [[$iterm getNet] getName]
    if { ![dict exists $leaves $name] } {
      dict set leaves $name [list $column {}]
    }
    set times [lindex [dict get $leaves $name] 1]
    lappend times [get_property $pin arrival_max_rise]
    dict set leaves $name [list $column $times]
  }
  return $leaves
}

# Register balance
# The latest register leaf or the tiles' flip-flops set the target. A column's tile clock pins
# get a stage of their own when they are early by more than half of one (about 50 ps with two
# tile pins on it). Each column's root is then delayed until its latest leaf meets the target,
# and each earlier leaf gets buffers of its own, one a pass, until it is within half a stage of it.
set delay_master BUFx4_ASAP7_75t_L
set half_stage 15.0
set half_tile_stage 25.0

set latest_leaf 0.0
dict for { name leaf } [leaf_arrivals] {
  set latest_leaf [expr { max($latest_leaf, [mean [lindex $leaf 1]]) }]
}
set tile_flops [tile_flop_arrivals]
set tile_mean [mean [concat {*}[dict values $tile_flops]]]
set target [expr { max($latest_leaf, $tile_mean) }]
utl::info FLW 974 "tile insertion [format %.1f $tile_insertion] ps, tile flip-flops at\
  [format %.1f $tile_mean] ps, latest register leaf at [format %.1f $latest_leaf] ps"

# Tile clock pins
set tile_stages [dict create]
for { set pass 0 } { $pass < 8 } { incr pass } {
  set inserted 0
  dict for { column arrivals } [tile_flop_arrivals] {
    if { $target - [mean $arrivals] < $half_tile_stage } {
      continue
    }
    set pins {}
    foreach inst [$block getInsts] {
      if { [$inst getMaster] == $tile_master && [tile_column $inst] == $column } {
        lappend pins [get_pins "[$inst getName]/core_clk"]
      }
    }
    set tap [$block findInst "clk_tap_$column"]
    set location [$tap getLocation]
    dict incr tile_stages $column
    set stage [dict get $tile_stages $column]
    insert_buffer -buffer_cell $delay_master -load_pins $pins \
      -location [list [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]] \
      -buffer_name "clk_tile_delay_${column}_$stage" -net_name "clk_tile_delay_${column}_$stage"
    incr inserted
  }
  if { $inserted == 0 } {
    break
  }
  estimate_parasitics -placement
}
dict for { column arrivals } [tile_flop_arrivals] {
  utl::info FLW 978 "column $column: [expr {[dict exists $tile_stages $column] ? [dict get $tile_stages $column] : 0}] tile pin stages, tile flip-flops at [format %.1f [mean $arrivals]] ps"
}
set target [expr { max($latest_leaf, [mean [concat {*}[dict values [tile_flop_arrivals]]]]) }]
utl::info FLW 979 "register target [format %.1f $target] ps"

set root_stages [dict create]
for { set pass 0 } { $pass < 16 } { incr pass } {
  set latest [dict create]
  dict for { name leaf } [leaf_arrivals] {
    lassign $leaf column times
    set arrival [mean $times]
    if { ![dict exists $latest $column] || $arrival > [dict get $latest $column] } {
      dict set latest $column $arrival
    }
  }
  set inserted 0
  dict for { column arrival } $latest {
    if { $target - $arrival < $half_stage } {
      continue
    }
    set root [$block findInst "clk_registers_$column"]
    set box [$root getBBox]
    dict incr root_stages $column
    set stage [dict get $root_stages $column]
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins clk_registers_$column/A] \
      -location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]] \
      -buffer_name "clk_delay_${column}_$stage" -net_name "clk_delay_${column}_$stage"
    incr inserted
  }
  if { $inserted == 0 } {
    break
  }
  estimate_parasitics -placement
}
dict for { column arrival } $latest {
  utl::info FLW 975 "column $column: [expr {[dict exists $root_stages $column] ? [dict get $root_stages $column] : 0}] root stages, latest leaf at [format %.1f $arrival] ps"
}

set padded 0
for { set pass 0 } { $pass < 8 } { incr pass } {
  set inserted 0
  dict for { name leaf } [leaf_arrivals] {
    if { $target - [mean [lindex $leaf 1]] < $half_stage } {
      continue
    }
    insert_buffer -buffer_cell $delay_master -net [get_nets $name] \
      -buffer_name "clk_pad_$padded" -net_name "clk_pad_$padded"
    incr padded
    incr inserted
  }
  if { $inserted == 0 } {
    break
  }
  estimate_parasitics -placement
}
set spread {}
dict for { name leaf } [leaf_arrivals] {
  lappend spread [mean [lindex $leaf 1]]
}
utl::info FLW 976 "$padded leaf buffers, leaves from [format %.1f [tcl::mathfunc::min {*}$spread]] to [format %.1f [tcl::mathfunc::max {*}$spread]] ps"

# Table banks onto the register tree
# The tree builder would have put the banks on its macro tree with the tiles, ahead of the
# registers. Bank b takes the balanced leaf of column 2b or 2b + 1 whose driver lies nearest its
# clock pin, so that it is clocked with the registers around it. Only leaves with no clock gate
# above them qualify: on a gated leaf the bank would miss every cycle that gate is closed.
proc gated_leaf { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return 0
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return 1
    }
    if { ![regexp {^(BUF|INV|CKINV|HB)} $master] } {
      utl::error FLW 980 "clock net [$net getName] is driven by $master"
    }
    set net [[$driver findITerm A] getNet]
  }
  utl::error FLW 981 "clock net [$net getName] is over 32 stages deep"
}

set leaves [leaf_arrivals]
set bank_leaf_master [$db findMaster BUFx12f_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if { [$inst getMaster] != $bank_master } {
    continue
  }
  regexp {\[([0-9]+)\\?\]} [$inst getName] -> bank
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set best_net "NULL"
  set best_distance 1e9
  dict for { name leaf } $leaves {
    lassign $leaf column times
    if { $column / 2 != $bank || abs([mean $times] - $target) > $half_stage } {
      continue
    }
    set net [$block findNet $name]
    set driver [net_driver $net]
    if { $driver == "NULL" || [gated_leaf $net] } {
      continue
    }
    set box [$driver getBBox]
    set driver_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set driver_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set distance [expr { (abs($driver_x - [$pin_box xCenter]) + abs($driver_y - [$pin_box yCenter])) / double($dbu) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best_net $net
    }
  }
  if { $best_net == "NULL" } {
    utl::error FLW 977 "no balanced leaf for [$inst getName]"
  }
  $clock_pin connect $best_net
  utl::info FLW 972 "[$inst getName] clock on [$best_net getName], driver [format %.1f $best_distance] um away"

  # The bank's clock pin and its wire are a heavy load for a leaf buffer: behind a BUFx4 the
  # leaf's pins read up to 110 ps of slew at TT (run R11), against sign-off's 60 ps.
  set driver [net_driver $best_net]
  if { [$driver getMaster] != $bank_leaf_master } {
    $driver swapMaster $bank_leaf_master
  }
}

# Leaf drivers away from their registers
# The tree builder can leave a leaf's driver beside its dummy load, away from the registers that it
# clocks. On R18's top, bank 0's write-data leaf drove seven registers 51 um off: the placement
# estimate read 42 ps of slew at SS there and sign-off 73 ps at TT. A leaf driver more than 25 um
# from its registers' centroid is moved onto it, which shortens that wire and lengthens the one
# into the driver. Leaves that reach a tile or a bank are left as built.
set moved_drivers 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [net_driver $net]
  if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]]
       || [$driver getPlacementStatus] in {FIRM LOCKED COVER} } {
    continue
  }
  set registers 0
  set sum_x 0
  set sum_y 0
  set reaches_macro 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      set reaches_macro 1
      break
    }
    if { [string match clkload* [[$iterm getInst] getName]] || [string match BUF* [$master getName]] } {
      continue
    }
    set pin_box [$iterm getBBox]
    incr registers
    set sum_x [expr { $sum_x + [$pin_box xCenter] }]
    set sum_y [expr { $sum_y + [$pin_box yCenter] }]
  }
  if { $reaches_macro || $registers == 0 } {
    continue
  }
  set box [$driver getBBox]
  set center_x [expr { $sum_x / $registers }]
  set center_y [expr { $sum_y / $registers }]
  set driver_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set driver_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distance [expr { (abs($center_x - $driver_x) + abs($center_y - $driver_y)) / double($dbu) }]
  if { $distance > 25.0 } {
    $driver setLocation [expr { $center_x - [$box getDX] / 2 }] [expr { $center_y - [$box getDY] / 2 }]
    incr moved_drivers
  }
}
utl::info FLW 984 "$moved_drivers leaf drivers moved onto their registers"

# Leaf slew
# A leaf whose sinks lie far apart reads too much slew at its far pins: lockup latches beside the
# tiles' scan_out pins and the banks' control registers read up to 93 ps at SS here and 84 ps
# at TT in sign-off (run R15), against sign-off's 60 ps. Such a leaf gets a twin of its driver
# on the same input net, which takes the sinks farther from the driver. The twin adds no stage,
# so the sinks keep their balance, and a gated leaf stays behind its gate. One round took the
# pins over 60 ps at SS from 74 to 2, so up to three rounds are run.
proc slow_leaves { limit } {
  global block
  set found {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    if { [get_property $pin slew_max] > $limit } {
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      if { $net != "NULL" && [lsearch -exact $found $net] < 0 } {
        lappend found $net
      }
    }
  }
  return $found
}

set leaf_slew_limit 55.0
set twin_count 0
for { set round 1 } { $round <= 3 } { incr round } {
  estimate_parasitics -placement
  set split_leaves [slow_leaves $leaf_slew_limit]
  utl::info FLW 982 "round $round: [llength $split_leaves] leaves over $leaf_slew_limit ps of clock-pin slew at SS"
  if { [llength $split_leaves] == 0 } {
    break
  }
  foreach net $split_leaves {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    set box [$driver getBBox]
    set driver_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set driver_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set pin_box [$iterm getBBox]
        set distance [expr { abs([$pin_box xCenter] - $driver_x) + abs([$pin_box yCenter] - $driver_y) }]
        lappend sinks [list $iterm $distance [$pin_box xCenter] [$pin_box yCenter]]
      }
    }
    if { [llength $sinks] < 2 } {
      continue
    }
    set far [lrange [lsort -real -decreasing -index 1 $sinks] 0 [expr { [llength $sinks] / 2 - 1 }]]
    set name "clk_leaf_twin_$twin_count"
    set twin [odb::dbInst_create $block [$driver getMaster] $name]
    set twin_net [odb::dbNet_create $block "${name}_net"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      [lindex $sink 0] connect $twin_net
      set sum_x [expr { $sum_x + [lindex $sink 2] }]
      set sum_y [expr { $sum_y + [lindex $sink 3] }]
    }
    $twin setLocation [expr { $sum_x / [llength $far] }] [expr { $sum_y / [llength $far] }]
    $twin setPlacementStatus PLACED
    incr twin_count
  }
}
utl::info FLW 983 "$twin_count leaf twins"

# Scan order along the tree
# The chains were stitched by location before the tree existed, so most links join registers on
# different leaves. Such a link loses the clock derate on both branches below the buffer where
# they part, and on R18's tree 1,892 of its 1,902 scan-link hold buffers sat on those links, with
# a median of 169 ps of clock path below that buffer. Each chain's core_clk share is therefore
# linked again branch by branch, the nearest branch first and the nearest register within a
# leaf, from the same head to the same tile.
proc clock_drivers { inst } {
  set drivers {}
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set drivers [linsert $drivers 0 [$driver getName]]
    set input [$driver findITerm CLK]
    if { $input == "NULL" } {
      set input [$driver findITerm A]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return $drivers
}

proc manhattan { from to } {
  expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }
}

proc branch_order { flops depth here } {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex [lindex $flop 2] $depth] $flop
  }
  set order {}

  # Registers on this net, nearest first
  if { [dict exists $groups ""] } {
    set pending [dict get $groups ""]
    dict unset groups ""
    while { [llength $pending] > 0 } {
      set best 0
      for { set index 1 } { $index < [llength $pending] } { incr index } {
        if { [manhattan [lindex $pending $index 1] $here] < [manhattan [lindex $pending $best 1] $here] } {
          set best $index
        }
      }
      set here [lindex $pending $best 1]
      lappend order [lindex $pending $best 0]
      set pending [lreplace $pending $best $best]
    }
  }

  # Branches below it, nearest centroid first
  while { [dict size $groups] > 0 } {
    set best ""
    dict for { name members } $groups {
      set sum_x 0
      set sum_y 0
      foreach flop $members {
        set sum_x [expr { $sum_x + [lindex $flop 1 0] }]
        set sum_y [expr { $sum_y + [lindex $flop 1 1] }]
      }
      set centre [list [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
      if { $best eq "" || [manhattan $centre $here] < $best_distance } {
        set best $name
        set best_distance [manhattan $centre $here]
      }
    }
    lassign [branch_order [dict get $groups $best] [expr { $depth + 1 }] $here] branch here
    lappend order {*}$branch
    dict unset groups $best
  }
  return [list $order $here]
}

proc leaf_changes { insts } {
  set changes 0
  for { set index 1 } { $index < [llength $insts] } { incr index } {
    if { [[[lindex $insts $index] findITerm CLK] getNet] != [[[lindex $insts $index-1] findITerm CLK] getNet] } {
      incr changes
    }
  }
  return $changes
}

set changes_before 0
set changes_after 0
set relinked 0
foreach tile [$block getInsts] {
  if { [$tile getMaster] != $tile_master } {
    continue
  }

  # The share, back from the tile's scan_in to the first register that is not a core_clk scan flop
  set tile_in [$tile findITerm scan_in]
  set head [$tile_in getNet]
  set share {}
  while { 1 } {
    set driver [net_driver $head]
    if { $driver == "NULL" || ![string match SDFH* [[$driver getMaster] getName]] } {
      break
    }
    set share [linsert $share 0 $driver]
    set head [[$driver findITerm SI] getNet]
  }
  if { [llength $share] < 2 } {
    continue
  }
  incr changes_before [leaf_changes $share]

  set flops {}
  foreach inst $share {
    set box [$inst getBBox]
    lappend flops [list $inst [list [$box xMin] [$box yMin]] [clock_drivers $inst]]
  }
  set start [net_driver $head]
  set here [expr { $start == "NULL" ? [lindex $flops 0 1] : [$start getLocation] }]
  set order [lindex [branch_order $flops 0 $here] 0]
  if { [llength $order] != [llength $share] } {
    utl::error FLW 986 "scan share of [$tile getName]: [llength $order] of [llength $share] registers ordered"
  }

  set previous $head
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tile_in disconnect
  $tile_in connect $previous
  incr changes_after [leaf_changes $order]
  incr relinked [llength $order]
}
utl::info FLW 985 "$relinked scan flip-flops linked along the tree, leaf changes $changes_before to $changes_after"

# Leaves after the split
# A twin halves its leaf's load and a moved driver shortens its wire, so those leaves come out
# earlier than the balance left them. On R18's top one leaf of column 2 went from 14 ps early to
# 29 ps and set the unit's skew (77.3 ps flat, 57.4 ps before the twins). The drivers on one input
# net are taken as a group, and a group early by half a stage or more gets a pad ahead of it, on
# the input net, so that the drivers keep their short leaf wires.
estimate_parasitics -placement
set groups [dict create]
dict for { name leaf } [leaf_arrivals] {
  set driver [net_driver [$block findNet $name]]
  if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  dict lappend groups [[[$driver findITerm A] getNet] getName] [list $driver [lindex $leaf 1]]
}
set group_pads 0
dict for { input members } $groups {
  set times {}
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member driver leaf_times
    lappend times {*}$leaf_times
    lappend pins [get_pins "[string map {[ \\[ ] \\]} [$driver getName]]/A"]
    set box [$driver getBBox]
    set sum_x [expr { $sum_x + [$box xMin] }]
    set sum_y [expr { $sum_y + [$box yMin] }]
  }
  set early [expr { $target - [mean $times] }]
  if { $early < $half_stage } {
    continue
  }
  set count [llength $members]
  insert_buffer -buffer_cell $delay_master -load_pins $pins \
    -location [list [expr { $sum_x / $count / double($dbu) }] [expr { $sum_y / $count / double($dbu) }]] \
    -buffer_name "clk_group_pad_$group_pads" -net_name "clk_group_pad_$group_pads"
  utl::info FLW 987 "leaf group on $input: $count drivers, [format %.1f $early] ps early, padded"
  incr group_pads
}
estimate_parasitics -placement
set spread {}
dict for { name leaf } [leaf_arrivals] {
  lappend spread [mean [lindex $leaf 1]]
}
utl::info FLW 988 "$group_pads leaf groups padded, leaves from [format %.1f [tcl::mathfunc::min {*}$spread]] to [format %.1f [tcl::mathfunc::max {*}$spread]] ps"

# Constraints with the tree built
# Port delays count from the registers' mean arrival, so the SDC is read once they are balanced.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
report_clock_skew

# Trunk route, with the tree's topology final
source $::env(TOP_FLOW_DIR)/trunk_route.tcl

# Early clock balance
# The balance that follows the detailed route runs here first, timed flat on this stage's
# estimate with the trunk's extraction in place of the estimate's trunk, so that the first hold
# repair works on a balanced tree. It swaps the Vt of tree buffers, which keeps every pin and the
# trunk's wires.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
set balance_dir $::env(RESULTS_DIR)/4_balance
file mkdir $balance_dir
write_verilog -remove_cells $physical $balance_dir/vmu_top.v
# The estimate writes one SPEF a corner, with the corner's name added
estimate_parasitics -placement -spef_file $balance_dir/vmu_top.spef
set balance_file $balance_dir/clock_balance.txt
if { [catch {
  exec env VMU_ROOT=$::env(VMU_ROOT) FLOW_HOME=$::env(FLOW_HOME) FLAT_MODE=func FLAT_CORNER=slow \
    FLAT_SDC=$::env(VMU_CONSTRAINTS)/vmu_top_func.sdc FLAT_OUT=$balance_dir \
    FLAT_SEQ_LIB_DIR=$::env(FLAT_SEQ_LIB_DIR) FLAT_TOP_NETLIST=$balance_dir/vmu_top.v \
    FLAT_TOP_SPEF=$balance_dir/vmu_top_slow.spef FLAT_TRUNK_SPEF=$trunk_spef \
    FLAT_TILE_NETLIST=$::env(TOP_TILE_FINAL)/6_final.v FLAT_TILE_SPEF=$::env(TOP_TILE_FINAL)/6_final.spef \
    CLOCK_BALANCE_FILE=$balance_file CLOCK_BALANCE_GOAL=$::env(EARLY_BALANCE_GOAL) \
    sta -no_init -no_splash -threads [thread_count] -exit $::env(TOP_FLOW_DIR)/clock_balance.tcl \
    > $::env(LOG_DIR)/4_early_balance.log 2>@1
} message] } {
  utl::error FLW 957 "early clock balance failed, see 4_early_balance.log: $message"
}
set balance_in [open $balance_file]
set balance_swaps [split [string trim [read $balance_in]] "\n"]
close $balance_in
foreach swap $balance_swaps {
  lassign $swap name from to
  if { [get_property [get_cells $name] ref_name] ne $from } {
    utl::error FLW 958 "early clock balance: $name is not a $from"
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
  utl::info FLW 959 "early clock balance: $name from $from to $to"
}
utl::info FLW 960 "early clock balance: [llength $balance_swaps] cells swapped"

# Timing repair with the tree built
# The repair times the trunk on the placement estimate. With the trunk's extraction read over the
# estimate, repair_timing's own view drifted from a fresh read of the same state: in R35 its hold
# repair ended at +5.0 ps with no cell of the database changed, while a fresh read gave -76.7 ps.
# scan_en and scan_mode stay free so that shift paths get hold repair. Setup is repaired with
# them held at 0, as after placement.
estimate_parasitics -placement
set scan_controls [get_ports {scan_en scan_mode}]
set_case_analysis 0 $scan_controls
repair_timing_helper -setup
unset_case_analysis $scan_controls

# Every scan link is a bare wire from one flip-flop to the next, so nearly each one needs a hold
# buffer at FF: over 5,000, beyond the resizer's default cap of a fifth of the instances.
# The platform bars the HB delay cells with the other weak cells. Freed for this step only, they
# give each endpoint its delay in one cell where BUFx2 needed two or three.
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use $hold_cells
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
