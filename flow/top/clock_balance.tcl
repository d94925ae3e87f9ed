# core_clk skew through the hierarchy, balanced by Vt swaps in the top's tree
#
# A buffer swapped to another Vt keeps its footprint and pins, so its wires stay as they are. Each
# step swaps one top buffer near the root, to SLVT on the path to the latest register or to RVT on
# the path to the earliest, whichever lowers the skew more, until the skew is within the goal. The
# skew is timed flat, as the flat clock check times it. The clock tree stage runs this on its own
# estimate with the routed trunk's extraction, ahead of the first hold repair, and the routed top
# runs it again on the flow's extraction of both levels, where the detailed route can still give
# one half more wire than the other (R22: 39 ps more on the west half, run record Flat clock skew
# of R22). The swaps go to CLOCK_BALANCE_FILE, which the caller applies.

set tag clock_balance
source [file join $::env(VMU_ROOT) flow scripts flat_load.tcl]

set goal [setting CLOCK_BALANCE_GOAL 80]
set steps_max 10

# Sinks as the flat clock check takes them
set sink_names {}
foreach pin [concat [all_registers -clock_pins -clock core_clk] \
               [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "name == clk"]] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sink_names [get_full_name $pin] $pin
  }
}
set sinks [dict values $sink_names]

proc unit_skew {} {
  global sinks
  set latest -1e9
  set earliest 1e9
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $pin
    }
  }
  return [list [expr {$latest - $earliest}] $earliest $latest $earliest_pin $latest_pin]
}

# Top cells on the clock path of a sink, the one nearest the sink first
# A tile register's path enters the top at the tile's clock pin. Cells inside the tiles can't
# change, since every tile is the same hardened block.
set tile_prefixes [lmap tile [get_cells -filter "ref_name == vmu_tile" *] {string cat [get_full_name $tile] /}]

proc in_tile {name} {
  foreach prefix $::tile_prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# A clock pin's check arcs start at the pin itself, so those edges are passed over.
proc clock_path {pin} {
  set cells {}
  while {1} {
    set from ""
    foreach vertex [$pin vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge_from [[$edges next] from_pin]
        if {[sta::is_clock $edge_from] && [get_full_name $edge_from] ne [get_full_name $pin]} {
          set from $edge_from
        }
      }
      $edges finish
    }
    if {$from eq ""} {
      break
    }
    set pin $from
    if {[get_property $pin direction] eq "output" && ![in_tile [get_full_name [$pin instance]]]} {
      lappend cells [$pin instance]
    }
  }
  return $cells
}

# The buffer nearest the root on one path and not on the other, in LVT
proc candidate {path other} {
  set other_names [lmap cell $other {get_full_name $cell}]
  set found ""
  foreach cell $path {
    if {[get_full_name $cell] ni $other_names
        && [regexp {^(BUF|INV)[^_]*_ASAP7_75t_L$} [get_property $cell ref_name]]} {
      set found $cell
    }
  }
  return $found
}

proc swap {cell vt} {
  set master [get_property $cell ref_name]
  regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$vt" target
  replace_cell $cell [lindex [get_lib_cells */$target] 0]
  return $master
}

lassign [unit_skew] skew earliest latest earliest_pin latest_pin
puts [format "%s: %d sinks, skew %.1f ps (%.1f to %.1f ps), earliest %s, latest %s, goal %.1f ps" $tag \
  [llength $sinks] $skew $earliest $latest [get_full_name $earliest_pin] [get_full_name $latest_pin] $goal]

set swaps {}
for {set step 0} {$step < $steps_max && $skew > $goal} {incr step} {
  set late_path [clock_path $latest_pin]
  set early_path [clock_path $earliest_pin]
  set best_skew [expr {$skew - 0.5}]
  set best {}
  foreach {cell vt} [list [candidate $late_path $early_path] SL [candidate $early_path $late_path] R] {
    if {$cell eq ""} {
      continue
    }
    set master [swap $cell $vt]
    set trial [lindex [unit_skew] 0]
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    puts [format "%s:   try %s to %s: %.1f ps" $tag [get_full_name $cell] $vt $trial]
    if {$trial < $best_skew} {
      set best_skew $trial
      set best [list $cell $vt]
    }
  }
  if {[llength $best] == 0} {
    break
  }
  lassign $best cell vt
  set master [swap $cell $vt]
  lappend swaps [list [get_full_name $cell] $master [get_property $cell ref_name]]
  lassign [unit_skew] skew earliest latest earliest_pin latest_pin
  puts [format "%s: %s from %s to %s, skew %.1f ps (%.1f to %.1f ps), earliest %s, latest %s" $tag \
    [get_full_name $cell] $master [get_property $cell ref_name] $skew $earliest $latest \
    [get_full_name $earliest_pin] [get_full_name $latest_pin]]
}

set out [open $::env(CLOCK_BALANCE_FILE) w]
foreach swap $swaps {
  puts $out $swap
}
close $out
puts [format "%s: %d cells swapped, skew %.1f ps, insertion %.1f ps" $tag [llength $swaps] $skew $latest]
if {$skew > $goal} {
  puts "$tag: the skew stays over the goal, and the flat clock check judges it"
}
