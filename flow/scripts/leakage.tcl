# Leakage of a level's own standard cells at one corner (LEAKAGE_CORNER: slow, typical or fast)
# Run inside ORFS, so that the platform's Liberty lists are set.

set corner $::env(LEAKAGE_CORNER)
set database $::env(LEAKAGE_DB)
if {![file readable $database]} {
  error "leakage: $database is missing"
}
foreach lib $::env([dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]) {
  read_liberty $lib
}
if {[info exists ::env(LEAKAGE_TILE_VIEWS)]} {
  read_liberty $::env(LEAKAGE_TILE_VIEWS)/vmu_tile_$corner.lib
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
}
read_db $database

# Standard cells alone: the SRAM model's leakage (128.9 uW a bank at every corner) stays out.
set cells 0
set leakage 0.0
set scene [sta::cmd_scene]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in {vmu_tile fakeram_256x64} || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  set leakage [expr {$leakage + [lindex [sta::instance_power $cell $scene] 2]}]
}
if {$cells == 0 || $leakage <= 0} {
  error "leakage: no standard-cell leakage in $database"
}
puts [format "leakage: %s %s %d cells %.2f uW" $::env(LEAKAGE_LABEL) $corner $cells [expr {1e6 * $leakage}]]
