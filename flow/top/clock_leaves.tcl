# Clock leaves of the routed vmu_top at one corner: driver to sink centroid, and clock-pin slew
# Run as openroad -exit clock_leaves.tcl with TOP_DB, TOP_SPEF, TOP_TILE_VIEWS, LEAVES_CORNER
# (SS or TT) and FLOW_HOME set. The SPEF is sign-off's extraction at that corner.

set corner $::env(LEAVES_CORNER)
set view [dict get {SS slow TT typical} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_{LVT,RVT,SLVT}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_{LVT,RVT,SLVT}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_${corner}_nldm_220123.lib]
if {[llength $libs] != 15} {
  error "clock_leaves: [llength $libs] libraries for $corner, not 15"
}
foreach lib $libs {
  read_liberty $lib
}
read_liberty $::env(TOP_TILE_VIEWS)/vmu_tile_$view.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)

set ::env(VMU_CONSTRAINTS) [file normalize [file dirname [info script]]/../../constraints]
set ::clock_tree_built 1
read_sdc $::env(VMU_CONSTRAINTS)/vmu_top_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Leaves: nets that drive clock pins of the top's registers and latches
set leaves {}
set pins [all_registers -clock_pins -clock core_clk]
foreach pin $pins {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict lappend leaves [[$iterm getNet] getName] $inst
}

set worst_distance 0.0
set worst_leaf ""
foreach {name sinks} $leaves {
  set net [$block findNet $name]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == "NULL"} {
    error "clock_leaves: leaf $name has no driving cell"
  }
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    lassign [centre $sink] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  lassign [centre $driver] driver_x driver_y
  set distance [expr {hypot($driver_x - $x, $driver_y - $y) / $dbu}]
  if {$distance > $worst_distance} {
    set worst_distance $distance
    set worst_leaf "$name ([llength $sinks] sinks, driver [$driver getName])"
  }
}
puts [format "clock_leaves: %s: %d leaves, largest driver to sink centroid %.1f um, %s" \
  $corner [dict size $leaves] $worst_distance $worst_leaf]

# Slew at every register clock pin of the top, tile clock pins and bank clock pins included
set worst_slew 0.0
set worst_pin ""
set over 0
set clock_pins [concat $pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "name == clk"]]
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > 60.0} {
    incr over
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock_leaves: %s: clock-pin slew at %d pins, worst %.1f ps at %s, %d over 60 ps" \
  $corner [llength $clock_pins] $worst_slew $worst_pin $over]
