# Flat vmu_top in OpenSTA: both levels' netlists and parasitics and the top's sign-off constraints
# Sourced by flat_timing.tcl and flat_clock.tcl, which set tag to their own name first.

proc fail {message} {
  puts "$::tag: [expr {[info exists ::label] ? "$::label: " : ""}]FAIL, $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path] || [file size $path] == 0} {
    fail "$name: $path is missing or empty"
  }
  return $path
}

proc setting {name default} {
  set value [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
  if {![string is double -strict $value]} {
    fail "$name is $value, not a number"
  }
  return $value
}

set mode [need FLAT_MODE]
set corner [need FLAT_CORNER]
set label "$mode $corner"
set out_dir [need FLAT_OUT]
set sdc [need_file FLAT_SDC]
set top_netlist [need_file FLAT_TOP_NETLIST]
set top_spef [need_file FLAT_TOP_SPEF]
set tile_netlist [need_file FLAT_TILE_NETLIST]
set tile_spef [need_file FLAT_TILE_SPEF]
set seq_dir [need FLAT_SEQ_LIB_DIR]
set unannotated_max [setting FLAT_UNANNOTATED_MAX 0]
set estimated [expr {[info exists ::env(FLAT_ESTIMATED)] && $::env(FLAT_ESTIMATED) eq "1"}]
file mkdir $out_dir

if {$estimated} {
  puts "$tag: $label: development run, the top's parasitics are estimated from placement, so no figure below is a sign-off figure"
}

# Libraries
# One corner a session: with several corners loaded, generated clock latencies mix corners.
switch $corner {
  slow { set lib_corner SS }
  fast { set lib_corner FF }
  default { fail "FLAT_CORNER is $corner, not slow or fast" }
}
set lib_dir [need FLOW_HOME]/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz
  read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
  fail "the libraries' time unit is not 1 ps"
}

# Netlists
# The top instantiates vmu_tile, which links to the tile's own netlist module.
read_verilog $tile_netlist
if {[catch {read_verilog $top_netlist} message]} {
  fail "$top_netlist can't be read: $message"
}
link_design vmu_top

set tiles [get_cells -filter "ref_name == vmu_tile" *]
if {[llength $tiles] != 16} {
  fail "[llength $tiles] instances of vmu_tile, not 16"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    fail "[get_full_name $tile] is not linked to the tile's netlist"
  }
}

# Parasitics
# The top's SPEF goes first. Each tile's SPEF is then joined to it at the tile's pins, while a
# top SPEF read later would replace every net that crosses a tile's boundary.
read_spef $top_spef
# The clock tree stage times an estimated top with its routed trunk, whose extraction replaces
# the estimate's trunk nets.
if {[info exists ::env(FLAT_TRUNK_SPEF)] && $::env(FLAT_TRUNK_SPEF) ne ""} {
  read_spef [need_file FLAT_TRUNK_SPEF]
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  fail "report_parasitic_annotation gave no counts"
}

# Drivers without a load (spare outputs, tie cells) carry no parasitics in either SPEF
set loaded {}
set in_list 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set in_list 1
    continue
  }
  if {[regexp {^Found \d+ partially} $line]} {
    break
  }
  set name [string trim $line]
  if {!$in_list || $name eq ""} {
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name is neither a pin nor a port"
  }
  if {$net ne "" && $net ne "NULL"
      && [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"] ne ""} {
    lappend loaded $name
  }
}
puts [format "%s: %s: parasitics, %d drivers unannotated (%d with loads), %d partially annotated" \
  $tag $label $unannotated_count [llength $loaded] $partial_count]
if {[llength $loaded] + $partial_count > $unannotated_max} {
  fail "[expr {[llength $loaded] + $partial_count}] loaded drivers without full parasitics, over $unannotated_max, first [join [lrange $loaded 0 4] {, }]"
}

# Sign-off constraints of the top alone
# The tile's own SDCs budget its ports against the top and do not apply inside the flat design.
# With the tree built, the SDC's mean-arrival helper propagates the clocks, and a second
# set_propagated_clock would only time the whole design again.
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}

# Every register clocked
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin clocks] eq ""} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins reached by no clock, first [join [lrange $unclocked 0 4] {, }]"
}
