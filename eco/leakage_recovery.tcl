# Leakage recovery of a closed level: LVT and SLVT cells to their RVT twins by setup slack, then SLVT cells left to RVT or LVT

# Limits
# This session reads sign-off's own extraction, constraints and 5% derates, and on the closed
# tile it gave sign-off's slacks to 0.01 ps. The 15 ps setup floor (1.6% of the period) and
# the 5 ps hold floor are kept for what it still cannot see, such as a later re-extraction.
set setup_floor [expr {[info exists ::env(ECO_SETUP_FLOOR_PS)] ? $::env(ECO_SETUP_FLOOR_PS) : 15.0}]
set hold_floor [expr {[info exists ::env(ECO_HOLD_FLOOR_PS)] ? $::env(ECO_HOLD_FLOOR_PS) : 5.0}]
set rvt_target [expr {[info exists ::env(ECO_RVT_TARGET)] ? $::env(ECO_RVT_TARGET) : 0.35}]
set cheap_loss [expr {[info exists ::env(ECO_CHEAP_LOSS_PS)] ? $::env(ECO_CHEAP_LOSS_PS) : 5.0}]
set batch_limit [expr {[info exists ::env(ECO_BATCH)] ? $::env(ECO_BATCH) : 512}]

# Both corners and the closed database
define_corners SS FF
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner SS $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner FF $lib }
read_db $::env(ECO_START_DB)
read_spef -corner SS $::env(ECO_SPEF_SS)
read_spef -corner FF $::env(ECO_SPEF_FF)
report_parasitic_annotation -report_unannotated

# Functional constraints of sign-off, on the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} {
    return [dict get {L LVT R RVT SL SLVT} $tag]
  }
  return ""
}

# Cells as vt_share.tcl and cell_mix.tcl count them: macros, taps, fillers and decaps are not
# cells of the design
proc vt_counts {} {
  set counts [dict create LVT 0 RVT 0 SLVT 0]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    set tag [flavour $master]
    if {$tag eq ""} {
      error "leakage_recovery: [$inst getName] ($master) is no ASAP7 standard cell"
    }
    dict incr counts $tag
  }
  return $counts
}

proc figures {{with_power 0}} {
  set figures {}
  foreach scene {SS FF} {
    set handle [sta::find_scene $scene]
    dict set figures setup_$scene [expr {1e12 * [sta::worst_slack_scene $handle max]}]
    dict set figures hold_$scene [expr {1e12 * [sta::worst_slack_scene $handle min]}]
    if {$with_power} {
      dict set figures leakage_$scene [expr {1e6 * [lindex [sta::design_power $handle] 2]}]
    }
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  return $figures
}

proc describe {label} {
  set counts [vt_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set figures [figures 1]
  puts [format "eco: %s cells %d, LVT %d, RVT %d (%.1f%%), SLVT %d" $label $total [dict get $counts LVT] \
    [dict get $counts RVT] [expr {100.0 * [dict get $counts RVT] / $total}] [dict get $counts SLVT]]
  puts [format "eco: %s setup SS %.2f ps, FF %.2f ps, hold SS %.2f ps, FF %.2f ps" $label \
    [dict get $figures setup_SS] [dict get $figures setup_FF] [dict get $figures hold_SS] [dict get $figures hold_FF]]
  puts [format "eco: %s leakage SS %.2f uW, FF %.3f uW, slew violations %d, capacitance violations %d" $label \
    [dict get $figures leakage_SS] [dict get $figures leakage_FF] [dict get $figures slew] [dict get $figures capacitance]]
}

proc within_limits {setup_floor} {
  set figures [figures]
  expr {[dict get $figures setup_SS] >= $setup_floor && [dict get $figures setup_FF] >= $setup_floor
        && [dict get $figures hold_SS] >= $::hold_floor && [dict get $figures hold_FF] >= $::hold_floor
        && [dict get $figures slew] <= $::slew_ceiling && [dict get $figures capacitance] <= $::capacitance_ceiling}
}

describe start
set start [figures]
set cheap_floor [expr {[dict get $start setup_SS] - $cheap_loss}]

# A closed level that already misses a floor or a limit is recovered too, so that its recovered
# variant exists and is signed off with the same misses. No figure may then get worse than at
# the start: the floors come down to the start's slacks, and the start's slew and capacitance
# misses are a ceiling (R18's top started at +1.8 ps of hold at FF and two slew misses).
set slew_ceiling 0
set capacitance_ceiling 0
if {![within_limits $setup_floor]} {
  set setup_floor [expr {min($setup_floor, [dict get $start setup_SS], [dict get $start setup_FF])}]
  set hold_floor [expr {min($hold_floor, [dict get $start hold_SS], [dict get $start hold_FF])}]
  set slew_ceiling [dict get $start slew]
  set capacitance_ceiling [dict get $start capacitance]
  puts [format "eco: the start misses a floor or a limit; floors now setup %.2f ps, hold %.2f ps, at most %d slew and %d capacitance violations" \
    $setup_floor $hold_floor $slew_ceiling $capacitance_ceiling]
}

# Kept cells
# The clock tree and clock gates keep their flavour, so that insertion delay and skew stay as
# built. So do the cells between the ports and the first or last registers: the port budgets,
# and for the tile its timing views, then hold as before. scan_en and scan_mode are constant in
# the functional mode and have 10 ns in shift, so their trees are free. Cells are named here as
# in the database, where brackets are escaped, and not as the timer prints them.
set kept {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && [get_property $pin direction] eq "output"} {
    dict set kept [[sta::sta_to_db_inst [$pin instance]] getName] clock
  }
}
set free_inputs {scan_en scan_mode}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend free_inputs [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $free_inputs} {
    lappend data_inputs $port
  }
}
puts "eco: [llength $data_inputs] data inputs"
foreach cell [concat [get_fanout -from $data_inputs -flat -only_cells] \
                [get_fanin -to [all_outputs] -flat -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && ![dict exists $kept [$inst getName]]} {
    dict set kept [$inst getName] port
  }
}
puts [format "eco: kept %d clock cells and %d port cells" \
  [llength [lsearch -all [dict values $kept] clock]] [llength [lsearch -all [dict values $kept] port]]]

# Candidates and their twins
# A twin must have the same outline and pins, so that neither placement nor routing changes.
proc twin_of {master suffix} {
  set twin [$::db findMaster [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] _ASAP7_75t_$suffix]]
  if {$twin eq "NULL" || [get_lib_cells -quiet [$twin getName]] eq ""} {
    return ""
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
      || [lsort [lmap term [$twin getMTerms] {$term getName}]] ne [lsort [lmap term [$master getMTerms] {$term getName}]]} {
    error "leakage_recovery: [$master getName] and [$twin getName] differ in outline or pins"
  }
  return $twin
}

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] || [flavour $name] ni {LVT SLVT}} {
    continue
  }
  if {[dict exists $kept [$inst getName]]} {
    continue
  }
  set twin [twin_of $master R]
  if {$twin ne ""} {
    dict set candidates [$inst getName] [list $inst $master $twin]
  }
}
set twins $candidates
puts "eco: [dict size $twins] candidates"

# Worst setup slack through a cell, over its data pins
proc cell_slack {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc ranked {} {
  set ranked {}
  dict for {name entry} $::twins {
    lappend ranked [list $name [cell_slack $name]]
  }
  return [lsort -real -decreasing -index 1 $ranked]
}

proc slack_text {slack} {
  expr {$slack > 1e20 ? "unconstrained" : [format "%.1f ps" $slack]}
}

proc swap {names side} {
  foreach name $names {
    lassign [dict get $::twins $name] inst master twin
    $inst swapMaster [expr {$side eq "twin" ? $twin : $master}]
  }
}

# Swaps in batches
# Each round re-times the design, ranks the cells left by slack and swaps the top of the list. A
# batch that breaks a limit is taken back and tried at half the size, and a cell that fails
# alone keeps its flavour. Past the share target a batch must also leave the worst setup slack
# within ECO_CHEAP_LOSS_PS of the closed level's, and the first cell that fails alone ends the
# pass, because those left have less slack still.
set total [tcl::mathop::+ {*}[dict values [vt_counts]]]
set rvt [dict get [vt_counts] RVT]
set started [clock seconds]

proc recover {label cheap skip} {
  global twins rvt total rvt_target setup_floor cheap_floor batch_limit started
  set batch $batch_limit
  set round 0
  set swapped 0
  set refused 0
  set ranked {}
  set stale 1
  set passed_over {}
  while {1} {
    if {$stale} {
      set ranked [ranked]
      set stale 0
    }
    if {![llength $ranked]} {
      break
    }
    set past [expr {$cheap || $rvt >= $rvt_target * $total}]
    set floor [expr {$past ? max($setup_floor, $cheap_floor) : $setup_floor}]
    set names [lmap entry [lrange $ranked 0 [expr {$batch - 1}]] {lindex $entry 0}]
    swap $names twin
    incr round
    if {[within_limits $floor]} {
      foreach name $names {
        if {[string match *_R [[lindex [dict get $twins $name] 2] getName]]} {
          incr rvt
        }
        dict unset twins $name
      }
      incr swapped [llength $names]
      set figures [figures]
      puts [format "eco: %s round %d swapped %d, slack %s to %s, RVT %.1f%%, setup SS %.2f ps, hold FF %.2f ps, %d s" \
        $label $round [llength $names] [slack_text [lindex $ranked 0 1]] [slack_text [lindex $ranked [llength $names]-1 1]] \
        [expr {100.0 * $rvt / $total}] [dict get $figures setup_SS] [dict get $figures hold_FF] [expr {[clock seconds] - $started}]]
      set batch [expr {min($batch_limit, 2 * $batch)}]
      set stale 1
    } else {
      # Taking the batch back restores every slack, so the ranking still holds
      set broken [figures]
      swap $names master
      if {[llength $names] == 1} {
        puts [format "eco: %s round %d refused %s, slack %s, with it setup SS %.2f ps, FF %.2f ps, hold SS %.2f ps, FF %.2f ps" \
          $label $round [lindex $names 0] [slack_text [lindex $ranked 0 1]] [dict get $broken setup_SS] \
          [dict get $broken setup_FF] [dict get $broken hold_SS] [dict get $broken hold_FF]]
        incr refused
        if {$past && !$skip} {
          break
        }
        dict set passed_over [lindex $names 0] [dict get $twins [lindex $names 0]]
        dict unset twins [lindex $names 0]
        set ranked [lrange $ranked 1 end]
      }
      set batch [expr {max(1, [llength $names] / 2)}]
    }
  }
  puts "eco: $label $swapped cells swapped in $round rounds, $refused refused alone, [dict size $twins] candidates left"
  return $passed_over
}

recover "LVT and SLVT to RVT" 0 0

# SLVT cells left
# At SS an SLVT cell leaks about 6 times as much as its LVT twin and 40 times as much as its RVT
# twin, and the pass above may have spent a path's slack on its LVT gates first. Every SLVT cell
# left outside the clock tree is therefore tried again, first for RVT and then for LVT. Those in the
# port cones are tried too, because a slower cell there only adds to the ports' hold margin and
# their setup is held to the floors. Both passes keep to the cheap floor, and a cell that fails
# alone is passed over, since the few cells left are not ranked by their cost.
set twins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [flavour [$master getName]] ne "SLVT"
      || ([dict exists $kept [$inst getName]] && [dict get $kept [$inst getName]] eq "clock")} {
    continue
  }
  set twin [twin_of $master R]
  if {$twin ne ""} {
    dict set twins [$inst getName] [list $inst $master $twin]
  }
}
puts "eco: [dict size $twins] SLVT cells left outside the clock tree"
set twins_left {}
dict for {name entry} [recover "SLVT to RVT" 1 1] {
  lassign $entry inst master
  set twin [twin_of $master L]
  if {$twin ne ""} {
    dict set twins_left $name [list $inst $master $twin]
  }
}
set twins $twins_left
recover "SLVT to LVT" 1 1

describe end
if {![within_limits $setup_floor]} {
  error "leakage_recovery: the result is outside the limits"
}
if {$rvt < $rvt_target * $total} {
  error [format "leakage_recovery: RVT is %.1f%% of the cells, under %.0f%%" [expr {100.0 * $rvt / $total}] [expr {100 * $rvt_target}]]
}

report_checks -path_delay max -scenes SS -format end -group_path_count 5
report_checks -path_delay min -scenes FF -format end -group_path_count 5
write_db $::env(ECO_DB)
