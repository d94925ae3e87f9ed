# Outline, core and cell figures of a database, one "figure" line each, for check_targets.py
# Run as openroad -exit target_figures.tcl with TARGET_DB set.

read_db $::env(TARGET_DB)
set block [ord::get_db_block]
if { $block == "NULL" } {
  utl::error FLW 981 "$::env(TARGET_DB) holds no block"
}
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

proc microns { box } {
  global dbu
  return [format "%.4f %.4f %.4f %.4f" [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] \
    [expr { [$box xMax] / $dbu }] [expr { [$box yMax] / $dbu }]]
}

puts "figure die [microns [$block getDieArea]]"
puts "figure core [microns [$block getCoreArea]]"

# Cell areas by kind
# Fill and decap cells are CORE SPACER in the ASAP7 LEF; taps are CORE WELLTAP.
set kinds [dict create cell {0 0.0} tap {0 0.0} spacer {0 0.0}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    puts "figure macro [$master getName] [$inst getPlacementStatus] [$inst getOrient] [microns [$inst getBBox]] [$inst getName]"
    continue
  }
  switch -- [$master getType] {
    CORE_SPACER { set kind spacer }
    CORE_WELLTAP { set kind tap }
    default { set kind cell }
  }
  if { ![$inst isPlaced] } {
    puts "figure unplaced [$master getName] [$inst getName]"
  }
  lassign [dict get $kinds $kind] count area
  set cell_area [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  dict set kinds $kind [list [incr count] [expr { $area + $cell_area }]]
}
dict for { kind figures } $kinds {
  puts [format "figure area %s %d %.4f" $kind {*}$figures]
}
puts "figure end"
