# Setup at SS and hold at FF of the flat vmu_top, one mode and corner a session

set tag flat_timing
source [file join [file dirname [info script]] flat_load.tcl]

switch $corner {
  slow { set check setup; set path_delay max }
  fast { set check hold; set path_delay min }
}
set slack_min [setting FLAT_SLACK_MIN 0]
set path_count [setting FLAT_PATHS 10]

# Slack
set worst [worst_slack -$path_delay]
set total [total_negative_slack -$path_delay]
if {![string is double -strict $worst] || ![string is double -strict $total]} {
  fail "no $check slack ($worst, $total)"
}
puts [format "$tag: %s: %s WNS %.1f ps, TNS %.1f ps" $label $check $worst $total]

# Levels a path passes through
proc level {pin_name} {
  if {[regexp {^lanes\\?\[(\d+)\\?\]\.tile/} $pin_name -> lane]} {
    return "lanes\[$lane\].tile"
  }
  return top
}

proc crossing {path_end} {
  set levels {}
  foreach point [get_property $path_end points] {
    set here [level [get_full_name [get_property $point pin]]]
    if {[lindex $levels end] ne $here} {
      lappend levels $here
    }
  }
  if {[llength $levels] == 1} {
    return [expr {$levels eq "top" ? "top only" : "inside [lindex $levels 0]"}]
  }
  return [join $levels " > "]
}

# Worst endpoint of each kind of crossing
set kinds {}
set endpoints 0
foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1] {
  incr endpoints
  regsub -all {lanes\[\d+\]} [crossing $path_end] {lanes[*]} kind
  set slack [get_property $path_end slack]
  if {![dict exists $kinds $kind] || $slack < [dict get $kinds $kind]} {
    dict set kinds $kind $slack
  }
}
puts "$tag: $label: worst $check slack by levels crossed, over $endpoints endpoints"
foreach kind [lsort [dict keys $kinds]] {
  puts [format "$tag: %s:   %8.1f ps  %s" $label [dict get $kinds $kind] $kind]
}

# Worst paths
set report $out_dir/timing_${mode}_${corner}.rpt
report_checks -path_delay $path_delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap input_pins} -digits 1 > $report

puts "$tag: $label: worst $path_count paths (full in $report)"
set rank 0
foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count $path_count \
                    -endpoint_path_count 1 -sort_by_slack] {
  if {[incr rank] > $path_count} {
    break
  }
  puts [format "$tag: %s:   %8.1f ps  %s -> %s  (%s)" $label [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [crossing $path_end]]
}

# Verdict
if {$worst < $slack_min} {
  fail [format "%s WNS %.1f ps, under %.1f ps" $check $worst $slack_min]
}
puts "$tag: $label: PASS[expr {$estimated ? " (estimated top parasitics, no sign-off figure)" : ""}]"
