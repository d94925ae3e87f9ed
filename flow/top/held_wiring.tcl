# Routed nets held as special wiring through a detailed route, and given back afterwards

# The detailed router rips up and routes again every regular wire that it reads. A held net goes
# to it as special wiring instead, which it routes around and leaves as it is. The net's guides are
# written out, because the router reads every guide as a net to route. The router also drops the
# regular wires of every net, special or not, so each held wire is detached from its net until
# release_wiring puts it back.
# The router's patches (the rectangles that it adds for the minimum-area rule) are left out by the
# path iterator, so a held net would reach the router without them and other wires could be put
# against them. They are read from the wire's own codes: a path with its layer, one point, and the
# rectangle as offsets from that point. A rectangle anywhere else in a wire stops the stage.
proc wire_patches { wire layers } {
  set patches {}
  set layer ""
  set x ""
  set y ""
  set entries [$wire length]
  for { set i 0 } { $i < $entries } { incr i } {
    set opcode [expr { [$wire getOpcode $i] & 31 }]
    switch $opcode {
      0 {
        set layer [dict get $layers [$wire getData $i]]
        set x ""
        set y ""
      }
      4 { set x [$wire getData $i] }
      5 { set y [$wire getData $i] }
      3 - 9 - 10 - 11 - 12 - 15 - 16 - 17 {}
      14 {
        if { $layer == "" || $x == "" || $y == "" || $i + 3 >= $entries } {
          utl::error FLW 997 "patch of net [[$wire getNet] getName] at entry $i is not after a path's first point"
        }
        lassign [lmap k {0 1 2 3} { $wire getData [expr { $i + $k }] }] dx1 dy1 dx2 dy2
        lappend patches [list $layer [expr { $x + $dx1 }] [expr { $y + $dy1 }] \
          [expr { $x + $dx2 }] [expr { $y + $dy2 }]]
        incr i 3
      }
      default {
        set layer ""
      }
    }
  }
  return $patches
}

proc hold_wiring { nets file_name } {
  set layers [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    dict set layers [$layer getId] $layer
  }
  set patch_count 0
  set held_file [open $file_name w]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set entries 0
  foreach net $nets {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [$shape isVia] } {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    foreach patch [wire_patches $wire $layers] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      incr patch_count
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    puts $held_file [list [$net getName] [$wire length] [$wire getId] $guides]
    $net clearGuides
    $wire detach
    $net setSpecial
    incr entries [$wire length]
  }
  close $held_file
  utl::info FLW 998 "held wiring: [llength $nets] nets, $patch_count patches"
  set ::held_patches $patch_count
  return $entries
}

proc release_wiring { file_name } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set held 0
  set changed 0
  set held_file [open $file_name]
  while { [gets $held_file line] >= 0 } {
    lassign $line name entries wire_id guides
    set net [$block findNet $name]
    if { $net == "NULL" || ![$net isSpecial] || [$net getWire] != "NULL" } {
      utl::error FLW 995 "held net $name is missing, no longer special or wired again"
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set wire [odb::dbWire_getWire $block $wire_id]
    if { $wire == "NULL" || [$wire getNet] != "NULL" || [$wire length] != $entries } {
      incr changed
      utl::warn FLW 994 "held wire of $name is missing or changed"
      continue
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested to_term jumper
      set box [odb::Rect]
      $box init $x1 $y1 $x2 $y2
      set restored [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
        $box $congested]
      $restored setIsConnectedToTerm $to_term
      $restored setIsJumper $jumper
    }
    incr held
  }
  close $held_file
  if { $changed > 0 } {
    utl::error FLW 996 "$changed of $held held wires missing or changed after the detailed route"
  }
  return $held
}
