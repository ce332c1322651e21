source [file dirname [info script]]/views_common.tcl
read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set strap_layer [$tech findLayer M7]

# supply pins on the M7 straps
# Without a terminal, the writer makes every special wire of a supply net into its pin,
# rails and vias included. Terminals on the M7 straps leave only the straps, where the
# top level feeds the block.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set term [odb::dbBTerm_create $net $name]
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] == $strap_layer } {
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr straps
      }
    }
  }
  if { $straps == 0 } {
    utl::error FLW 90 "$name has no M7 strap"
  }
  puts "$name: $straps M7 straps"
}

# abstract
# each used layer is covered whole, as the Liberty and SPEF hold only with no top wires over the block
set full $views_dir/altona_dsr.full.lef
write_abstract_lef -bloat_occupied_layers $full

# access windows at the signal pins
# The whole-layer cover also lies over the block's own pins, where the top's pin access can
# then find no access point (DRT-0073). Each pin is cut out of it. A track pitch around the
# pins uncovered the block's wires to neighbouring pins in the die margin, so the window is
# the pin itself, which the top reaches across the die edge.
set core [$block getCoreArea]
set windows [dict create]
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set pitch 0
      set window [list [expr { [$box xMin] - $pitch }] [expr { [$box yMin] - $pitch }] \
                    [expr { [$box xMax] + $pitch }] [expr { [$box yMax] + $pitch }]]
      lassign $window x0 y0 x1 y1
      if { $x0 < [$core xMax] && $x1 > [$core xMin] && $y0 < [$core yMax] && $y1 > [$core yMin] } {
        utl::error FLW 91 "pin [$term getName] lies within a pitch of the core, where a window would uncover the block's wires"
      }
      dict lappend windows [$layer getName] [concat $window [[$term getNet] getName]]
    }
  }
}

# A window must uncover no metal of another net. The windows lie outside the core, so
# only shapes that leave it are compared. A via is compared on the two metals it joins.
proc outside_core { x0 y0 x1 y1 } {
  return [expr { $x0 < [$::core xMin] || $y0 < [$::core yMin] || $x1 > [$::core xMax] || $y1 > [$::core yMax] }]
}

proc via_layers { via } {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc shape_layers { shape } {
  if { ![$shape isVia] } {
    return [list [[$shape getTechLayer] getName]]
  }
  set via [$shape getTechVia]
  if { $via == "NULL" } {
    set via [$shape getVia]
  }
  return [via_layers $via]
}
# dbWire getShape returns an empty shape in this OpenROAD, so the shapes are walked path
# by path
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set uncovered {}
foreach net [$block getNets] {
  set shapes {}
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [outside_core [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
          lappend shapes [list [shape_layers $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [outside_core [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via == "NULL" } {
            set via [$box getBlockVia]
          }
          set layers [via_layers $via]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        lappend shapes [list $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach entry $shapes {
    lassign $entry layers x0 y0 x1 y1
    dict for {window_layer layer_windows} $windows {
      if { $window_layer ni $layers } {
        continue
      }
      foreach window $layer_windows {
        lassign $window a b c d owner
        if { $owner != [$net getName] && $x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b } {
          lappend uncovered "[$net getName] in the window of $owner on $window_layer"
        }
      }
    }
  }
}
if { [llength $uncovered] } {
  puts [join [lrange $uncovered 0 19] "\n"]
  utl::error FLW 93 "[llength $uncovered] shapes of other nets lie in the pins' access windows"
}

# The box less the windows, as slabs across x between the windows' edges; neighbouring
# slabs with the same cuts are merged.
proc cover { box holes } {
  lassign $box left bottom right top
  set edges [list $left $right]
  foreach hole $holes {
    foreach x [list [lindex $hole 0] [lindex $hole 2]] {
      lappend edges [expr { min(max($x, $left), $right) }]
    }
  }
  set edges [lsort -integer -unique $edges]
  set slabs {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole a b c d
      if { $a <= $x0 && $c >= $x1 && $b < $top && $d > $bottom } {
        lappend cuts [list [expr { max($b, $bottom) }] [expr { min($d, $top) }]]
      }
    }
    set spans {}
    set y $bottom
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut b d
      if { $b > $y } {
        lappend spans [list $y $b]
      }
      set y [expr { max($y, $d) }]
    }
    if { $y < $top } {
      lappend spans [list $y $top]
    }
    if { [llength $slabs] && [lindex $slabs end 2] == $spans && [lindex $slabs end 1] == $x0 } {
      lset slabs end 1 $x1
    } else {
      lappend slabs [list $x0 $x1 $spans]
    }
  }
  set rects {}
  foreach slab $slabs {
    lassign $slab x0 x1 spans
    foreach span $spans {
      lappend rects [list $x0 [lindex $span 0] $x1 [lindex $span 1]]
    }
  }
  return $rects
}

proc microns { value } {
  return [format %.11g [expr { double($value) / $::dbu }]]
}

set in [open $full]
set lines [split [read $in] "\n"]
close $in
set result {}
set obs 0
set layer ""
set cut_layers {}
foreach line $lines {
  if { [regexp {^  OBS$} $line] } {
    set obs 1
  } elseif { $obs && [regexp {^  END$} $line] } {
    set obs 0
  } elseif { $obs && [regexp {^\s+LAYER (\S+) ;$} $line -> name] } {
    set layer $name
  } elseif { $obs && [dict exists $windows $layer]
             && [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x0 y0 x1 y1] } {
    set box [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $dbu) } }]
    foreach rect [cover $box [lmap window [dict get $windows $layer] { lrange $window 0 3 }]] {
      lappend result "${indent}RECT  [join [lmap value $rect { microns $value }] { }] ;"
    }
    lappend cut_layers $layer
    continue
  }
  lappend result $line
}
set out [open $views_dir/altona_dsr.lef w]
puts -nonewline $out [join $result "\n"]
close $out
file delete $full

foreach layer [dict keys $windows] {
  if { $layer ni $cut_layers } {
    utl::error FLW 92 "the abstract has no cover on $layer, which holds pins"
  }
}
puts "pin windows: [join [lmap layer [dict keys $windows] { format {%s %d} $layer [llength [dict get $windows $layer]] }] {, }]"
