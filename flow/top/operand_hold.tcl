# Worst hold slack at FF of every operand input of vmu_top, in the functional mode
# Run as openroad -exit operand_hold.tcl with TOP_DB, TOP_TILE_VIEWS, FLOW_HOME, VMU_ROOT and
# HOLD_OUT set, and TOP_SPEF for a routed database. Without TOP_SPEF the database's global route
# is timed, with the trunk's extraction TRUNK_SPEF, where given, in place of its trunk nets.

proc fail { message } {
  puts stderr "operand_hold: FAIL, $message"
  exit 1
}

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable { path } {
  if { ![file readable $path] || [file size $path] == 0 } {
    fail "$path is missing or empty"
  }
  return $path
}

# Views at FF
set lib_dir [need FLOW_HOME]/platforms/asap7/lib/NLDM
set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_FF_nldm_*.lib*]]
if { [llength $libs] < 15 } {
  fail "[llength $libs] FF libraries under $lib_dir, 15 expected"
}
lappend libs [readable [need TOP_TILE_VIEWS]/vmu_tile_fast.lib] [readable $lib_dir/fakeram_256x64.lib]
foreach lib $libs {
  read_liberty $lib
}
read_db [readable [need TOP_DB]]
set ::env(PLATFORM_DIR) [need FLOW_HOME]/platforms/asap7
source [need VMU_ROOT]/flow/top/set_rc.tcl

set ::clock_tree_built 1
read_sdc [readable $::env(VMU_ROOT)/constraints/vmu_top_func.sdc]
set_propagated_clock [all_clocks]

if { [info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne "" } {
  read_spef [readable $::env(TOP_SPEF)]
  set source "extraction [file tail $::env(TOP_SPEF)]"
} else {
  estimate_parasitics -global_routing
  set source "global route"
  if { [info exists ::env(TRUNK_SPEF)] && $::env(TRUNK_SPEF) ne "" } {
    read_spef [readable $::env(TRUNK_SPEF)]
    append source " with the trunk's extraction"
  }
}

set ports [get_ports -filter "direction == input" {op_* res_*}]
if { [llength $ports] == 0 } {
  fail "no operand inputs in $::env(TOP_DB)"
}
set out [open [need HOLD_OUT] w]
set worst 1e9
foreach port $ports {
  set path [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if { [llength $path] == 0 } {
    fail "no hold path from [get_full_name $port]"
  }
  set slack [get_property [lindex $path 0] slack]
  puts $out "[get_full_name $port] [format %.2f $slack]"
  set worst [expr { min($worst, $slack) }]
}
close $out
puts [format "operand_hold: %d operand inputs on the %s, worst hold slack %.2f ps" \
  [llength $ports] $source $worst]
