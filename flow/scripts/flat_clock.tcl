# core_clk insertion delay and skew through the hierarchy, from the port to every register

set tag flat_clock

# Clock-path slew limits as the SDC sets them
# OpenSTA keeps a clock's set_max_transition limit but does not check it on the clock path, so
# the limits are recorded on their way in and checked below.
set clock_slew_limits {}
rename set_max_transition flat_set_max_transition
proc set_max_transition {args} {
  set values [lsearch -all -inline -not -glob $args -*]
  if {"-data_path" ni $args && ![catch {get_clocks -quiet [lindex $values 1]} clocks] && [llength $clocks]} {
    lappend ::clock_slew_limits [lindex $values 0] $clocks
  }
  flat_set_max_transition {*}$args
}

source [file join [file dirname [info script]] flat_load.tcl]

set insertion_max [setting FLAT_INSERTION_MAX 595]
set skew_max [setting FLAT_SKEW_MAX 100]
set list_count [setting FLAT_PATHS 5]

# Sinks
# Clock gates pass the clock on and are no registers. The banks' clk pins are sinks.
set latches {}
foreach pin [all_registers -level_sensitive -clock_pins -clock core_clk] {
  dict set latches [get_full_name $pin] 1
}
set sinks {}
foreach pin [concat [all_registers -clock_pins -clock core_clk] \
               [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "name == clk"]] {
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || [dict exists $sinks $name]} {
    continue
  }
  if {[regexp {^lanes\\?\[(\d+)\\?\]\.tile/} $name -> lane]} {
    set kind "tile $lane"
  } elseif {$master eq "fakeram_256x64"} {
    set kind banks
  } elseif {[dict exists $latches $name]} {
    set kind "top latches"
  } else {
    set kind "top flip-flops"
  }
  dict set sinks $name [list $pin $kind]
}

# Insertion
# The late arrival of the rising edge, with the port's driving cell and the SDC's late derate
set arrivals {}
set by_group {}
dict for {name sink} $sinks {
  lassign $sink pin kind
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "core_clk's rising edge does not reach $name ($arrival)"
  }
  lappend arrivals [list $name $kind $arrival]
  dict lappend by_group $kind $arrival
}

set expected [list "top flip-flops" banks]
for {set lane 0} {$lane < 16} {incr lane} {
  lappend expected "tile $lane"
}
foreach kind $expected {
  if {![dict exists $by_group $kind]} {
    fail "core_clk reaches no register among the $kind"
  }
}
if {[llength [dict get $by_group banks]] != 4} {
  fail "[llength [dict get $by_group banks]] bank clock pins, not 4"
}

proc figures {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}

puts "$tag: $label: core_clk insertion, late and derated, from the port"
puts [format "%s: %s:   %-16s %6s %8s %8s %8s %8s" $tag $label group count min mean max spread]
foreach kind [lsort -dictionary [dict keys $by_group]] {
  lassign [figures [dict get $by_group $kind]] count low mean high
  puts [format "%s: %s:   %-16s %6d %8.1f %8.1f %8.1f %8.1f" $tag $label $kind $count $low $mean $high [expr {$high - $low}]]
}
lassign [figures [lmap item $arrivals {lindex $item 2}]] count low mean high
set skew [expr {$high - $low}]
puts [format "%s: %s:   %-16s %6d %8.1f %8.1f %8.1f %8.1f" $tag $label "every register" $count $low $mean $high $skew]
puts [format "%s: %s: insertion %.1f ps (limit %.1f), skew %.1f ps (limit %.1f)" $tag $label $high $insertion_max $skew $skew_max]

set ranked [lsort -real -index 2 $arrivals]
set list_file $out_dir/clock_${mode}_${corner}.txt
set out [open $list_file w]
foreach item $ranked {
  puts $out [format "%8.1f  %-16s %s" [lindex $item 2] [lindex $item 1] [lindex $item 0]]
}
close $out
puts "$tag: $label: latest registers (every one in $list_file)"
foreach item [lrange [lreverse $ranked] 0 [expr {$list_count - 1}]] {
  puts [format "%s: %s:   %8.1f ps  %s" $tag $label [lindex $item 2] [lindex $item 0]]
}
puts "$tag: $label: earliest registers"
foreach item [lrange $ranked 0 [expr {$list_count - 1}]] {
  puts [format "%s: %s:   %8.1f ps  %s" $tag $label [lindex $item 2] [lindex $item 0]]
}

# Clock-path slew
# Every pin of the tree from the port to the registers' clock pins, gates and buffers included
set slew_limit ""
foreach {limit clocks} $clock_slew_limits {
  if {[lsearch -exact [lmap clock $clocks {get_property $clock name}] core_clk] >= 0} {
    set slew_limit [expr {$slew_limit eq "" ? $limit : min($slew_limit, $limit)}]
  }
}
set sdc_in [open $sdc]
set sdc_text [read $sdc_in]
close $sdc_in
if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $sdc_text] && ![llength $clock_slew_limits]} {
  fail "the SDC sets set_max_transition -clock_path, but no limit was recorded"
}
set slew_misses {}
if {$slew_limit ne ""} {
  set tree [list [sta::get_port_pin [get_ports core_clk]]]
  set seen [dict create [get_full_name [lindex $tree 0]] 1]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach vertex [[lindex $tree $index] vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set pin [[$edges next] to_pin]
        if {![dict exists $seen [get_full_name $pin]] && [sta::is_clock $pin]} {
          dict set seen [get_full_name $pin] 1
          lappend tree $pin
        }
      }
      $edges finish
    }
  }
  set slew_worst 0.0
  foreach pin $tree {
    set slew [get_property $pin slew_max]
    set slew_worst [expr {max($slew_worst, $slew)}]
    if {$slew > $slew_limit} {
      lappend slew_misses [list $slew [get_full_name $pin]]
    }
  }
  puts [format "%s: %s: clock-path slew at %d pins of the tree, worst %.1f ps (limit %.1f), %d over" \
    $tag $label [llength $tree] $slew_worst $slew_limit [llength $slew_misses]]
  foreach miss [lrange [lsort -real -decreasing -index 0 $slew_misses] 0 [expr {$list_count - 1}]] {
    puts [format "%s: %s:   %8.1f ps  %s" $tag $label {*}$miss]
  }
} else {
  puts "$tag: $label: clock-path slew not checked, because the SDC sets no set_max_transition -clock_path on core_clk"
}

# Verdict
set misses {}
if {$high > $insertion_max} {
  lappend misses [format "insertion %.1f ps over %.1f" $high $insertion_max]
}
if {$skew > $skew_max} {
  lappend misses [format "skew %.1f ps over %.1f" $skew $skew_max]
}
if {[llength $slew_misses]} {
  lappend misses "[llength $slew_misses] clock pins over the slew limit"
}
if {[llength $misses]} {
  fail [join $misses ", "]
}
puts "$tag: $label: PASS[expr {$estimated ? " (estimated top parasitics, no sign-off figure)" : ""}]"
