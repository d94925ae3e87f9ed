# Power of one level over the bench's load and idle windows, from the simulated activity
# Run as openroad -exit idle_power.tcl; check_idle_power.py sets the POWER_* variables.

foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# Parasitics
if { $::env(POWER_SPEF) != "" } {
  read_spef $::env(POWER_SPEF)
  puts "figure parasitics extracted"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "figure parasitics placement"
}
read_sdc $::env(POWER_SDC)

# Standard-cell pins that the activity must cover
set cells 0
set std_pins {}
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  incr cells
  foreach pin [get_pins -of_objects $inst] {
    if { [$pin is_pwr_gnd] || [$pin net] == "NULL" } {
      continue
    }
    lappend std_pins $pin
  }
}
puts "figure cells $cells pins [llength $std_pins]"

# OpenSTA gives pins that only the clock source reaches, through buffers and inverters, the
# clock's own activity in place of the annotated one. Nothing can gate them, so the two agree,
# and such pins count as covered.
foreach window $::env(POWER_WINDOWS) {
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_DIR)/$window.saif
  set annotated 0
  set clocked 0
  set missing {}
  foreach pin $std_pins {
    set origin [lindex [get_property $pin activity] 2]
    if { $origin == "saif" } {
      incr annotated
    } elseif { $origin == "clock" } {
      incr clocked
    } elseif { [llength $missing] < 5 } {
      lappend missing [get_full_name $pin]
    }
  }
  puts "figure annotated $window $annotated $clocked"
  foreach pin $missing {
    puts "figure unannotated $window $pin"
  }
  report_power -digits 6 -format json > $::env(POWER_DIR)/$window.power.json
  puts "figure power $window $::env(POWER_DIR)/$window.power.json"
}
puts "figure end"
