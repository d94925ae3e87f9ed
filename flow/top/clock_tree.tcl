# core_clk trunk, H-tree and column taps of vmu_top, ahead of clock tree synthesis

# The flow sources this file inside a procedure, and the procedures below share these
global block db dbu clock_master

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_master [$db findMaster BUFx12f_ASAP7_75t_L]

source $::env(TOP_FLOW_DIR)/plan.tcl

proc clock_buffer { name input x y } {
  global block dbu clock_master
  set inst [odb::dbInst_create $block $clock_master $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $output
}

# Table bank clock pins
# The tree builder would put the banks on its macro tree with the tiles, ahead of the registers,
# so their clock pins are taken off here and hung on the register tree once it is built.
set port_net [[$block findBTerm core_clk] getNet]
foreach iterm [$port_net getITerms] {
  if { [[$iterm getInst] getMaster] == $bank_master } {
    $iterm disconnect
  }
}

# Sinks by column
set sinks [dict create]
set tile_pins [dict create]
foreach iterm [$port_net getITerms] {
  set box [$iterm getBBox]
  set x [expr { [$box xCenter] / double($dbu) }]
  set column [expr { int(($x - $margin) / ($tile_width + $channel)) }]
  set column [expr { max(0, min($columns - 1, $column)) }]
  if { [[$iterm getInst] getMaster] == $tile_master } {
    dict lappend tile_pins $column $iterm
  } else {
    dict lappend sinks $column $iterm
  }
}
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}

# Trunk from the west pin to the spine centre
# Stages stand about 85 um apart on the spine's centre line, clear of the banks.
set trunk $port_net
set stage 0
foreach x [list 6.0 92.0 180.0] {
  set trunk [clock_buffer "clk_trunk_$stage" $trunk $x $spine_centre]
  incr stage
}
set root [clock_buffer clk_root $trunk $die_centre $spine_centre]

# H-tree to the eight columns
# The halves get a repeater each 50 um out from the centre, so that neither lands on a bank.
# Pair buffers sit 14 um west of the bank between their two columns.
set column_taps {}
set column_quarters {}
foreach side {0 1} {
  set sign [expr { $side == 0 ? -1 : 1 }]
  set half_x [expr { $die_centre + $sign * 50.0 }]
  set half [clock_buffer "clk_half_$side" $root $half_x $spine_centre]
  set quarter_x [expr { ($column_x([expr { 4 * $side + 1 }]) + $column_x([expr { 4 * $side + 2 }]) + $tile_width) / 2.0 }]
  set quarter [clock_buffer "clk_quarter_$side" $half $quarter_x $spine_centre]
  foreach pair {0 1} {
    set bank [expr { 2 * $side + $pair }]
    set pair_net [clock_buffer "clk_pair_$bank" $quarter [expr { $bank_x($bank) - 14.0 }] $spine_centre]
    foreach column [list [expr { 2 * $bank }] [expr { 2 * $bank + 1 }]] {
      set pin_x [expr { $column_x($column) + 26.7 }]
      set tap [clock_buffer "clk_tap_$column" $pair_net $pin_x $spine_centre]
      foreach iterm [dict get $tile_pins $column] {
        $iterm connect $tap
      }
      dict set column_taps $column $tap
      dict set column_quarters $column $quarter
    }
  }
}

# Register roots
# Each column's registers, latches and clock gates hang on a root of their own. The roots branch
# off the quarter buffers, two levels above the column taps, because the tree below them is deeper
# than the tile's own. Taken from the taps, the latest registers came 87 ps after the tiles'
# flip-flops and 571 ps from the port. The post-tree step balances the two.
set tree_nets {}
foreach column [lsort -integer [dict keys $sinks]] {
  set sum_x 0.0
  foreach iterm [dict get $sinks $column] {
    set sum_x [expr { $sum_x + [[$iterm getBBox] xCenter] / double($dbu) }]
  }
  set root_x [expr { $sum_x / [llength [dict get $sinks $column]] }]
  set register_net [clock_buffer "clk_registers_$column" [dict get $column_quarters $column] \
    $root_x [expr { $spine_centre - 4.0 }]]
  foreach iterm [dict get $sinks $column] {
    $iterm connect $register_net
  }
  lappend tree_nets [$register_net getName]
}

# Gated nets below the roots and the fab_clk net
proc gated_nets { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    if { [[$iterm getMTerm] getName] != "CLK" } {
      continue
    }
    set output [[$iterm getInst] findITerm GCLK]
    set gated [$output getNet]
    if { $gated != "NULL" } {
      lappend found [$gated getName] {*}[gated_nets $gated]
    }
  }
  return $found
}
set fab_net [[$block findBTerm fab_clk] getNet]
set gated [gated_nets $fab_net]
foreach name $tree_nets {
  lappend gated {*}[gated_nets [$block findNet $name]]
}
lappend tree_nets [$fab_net getName]

# The tree builder splits its net list at blanks and reads no escaped brackets, so the gated
# nets take plain names.
set index 0
foreach name $gated {
  set net [$block findNet $name]
  $net rename "clk_gated_$index"
  lappend tree_nets "clk_gated_$index"
  incr index
}
utl::info FLW 971 "core_clk trunk of [expr {$stage + 1}] stages, 8 column taps, [llength $tree_nets] nets for the tree builder"

set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -repair_clock_nets]
