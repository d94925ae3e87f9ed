# core_clk trunk of vmu_top: its nets, for the stages from the clock tree on

# The flow sources this file inside a procedure, and the procedures below share these
global block tech dbu trunk_spef

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set trunk_spef $::env(RESULTS_DIR)/4_trunk.spef

# Trunk nets
# From the port through the buffers that clock_tree.tcl placed and the delay stages that the
# register balance added on them, down to the inputs of the column register roots and to the
# tiles' clock pins. The register roots' own nets belong to the trees below them.
proc trunk_nets { } {
  global block
  set found {}
  set pending [list [[$block findBTerm core_clk] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![regexp {^clk_(trunk|root|half|quarter|pair|tap|tile_delay|delay)(_|$)} [$inst getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend pending $output
      }
    }
  }
  return $found
}

# Wire length of a net by layer, in um
proc wire_layer_lengths { net } {
  global dbu
  set lengths [dict create]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { ![$shape isVia] } {
        dict incr lengths [[$shape getTechLayer] getName] [expr { max([$shape getDX], [$shape getDY]) }]
      }
    }
  }
  return [dict map { layer length } $lengths { expr { $length / double($dbu) } }]
}
