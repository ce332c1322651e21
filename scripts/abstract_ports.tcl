source [file dirname [info script]]/../flow/views_common.tcl

# times in seconds, capacitances in farads, lengths in microns
set out [open $::env(CHECK_OUT).new w]

proc microns { values } {
  return [join [lmap value $values { format %.4f [expr { double($value) / $::dbu }] }] " "]
}

if { $::env(CHECK_PART) == "layout" } {
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  puts $out "die [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
  set box [$block getBBox]
  puts $out "bbox [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"

  # signal pins
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        puts $out "pin [$term getName] [$term getIoType] [[$box getTechLayer] getName] \
          [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
      }
    }
  }

  # supply straps on M7, and the layers that hold metal
  set used [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        set layer [[$box getTechLayer] getName]
        dict set used $layer 1
        if { $layer == "M7" } {
          puts $out "supply [$net getName] [$net getSigType] M7 \
            [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
        }
      }
    }
  }

  # Signal wires are read until every routing layer has been seen, which takes few nets.
  set routing {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] == "ROUTING" } {
      lappend routing [$layer getName]
    }
  }
  # dbWire getShape returns an empty shape in this OpenROAD, so the shapes are walked path
  # by path
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [llength [dict keys $used]] >= [llength $routing] } {
      break
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { ![$shape isVia] } {
          dict set used [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if { [$box getTechLayer] != "NULL" } {
              dict set used [[$box getTechLayer] getName] 1
            }
          }
        }
      }
    }
  }
  set layers {}
  foreach layer $routing {
    if { [dict exists $used $layer] } {
      lappend layers $layer
    }
  }
  puts $out "layers $layers"
} elseif { $::env(CHECK_PART) == "timing" } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_corners $::env(CHECK_CORNER)
  read_verilog $::env(CHECK_NETLIST)
  link_design altona_dsr
  read_spef $::env(CHECK_SPEF)
  read_constraints $::env(CHECK_SDC)

  # write_timing_model leaves the derates out of its arcs
  unset_timing_derate
  puts $out "corner $::env(CHECK_CORNER)"

  # the port of each clock
  set clock_ports [dict create]
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      dict set clock_ports [get_name $clock] [get_full_name $pin]
    }
  }
  set edges {^ rise v fall}

  # input constraints: setup and hold of the worst register check from each port, for
  # each clock edge and input transition, measured from the port's own arrival and
  # without the shift of the launching edge between two clocks
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if { $name in [dict values $clock_ports] } {
      continue
    }
    foreach {rf flag} {rise -rise_from fall -fall_from} {
      set worst [dict create]
      foreach end [find_timing_paths $flag $port -path_delay min_max -group_path_count 50 -endpoint_path_count 1] {
        if { ![$end is_check] && ![$end is_gated_clock] } {
          continue
        }
        set path [$end path]
        set delay [expr { [$path arrival] - [[$path start_path] arrival] }]
        if { [$end min_max] == "max" } {
          set check setup
          set value [expr { $delay - [$end target_clk_delay] + [$end margin] }]
        } else {
          set check hold
          set value [expr { [$end target_clk_delay] - $delay + [$end margin] }]
        }
        set edge [$end target_clk_edge]
        set key [list [dict get $clock_ports [get_name [$edge clock]]] [dict get $edges [$edge transition]] $check]
        if { ![dict exists $worst $key] || $value > [dict get $worst $key] } {
          dict set worst $key $value
        }
      }
      dict for {key value} $worst {
        lassign $key clock edge check
        puts $out "input $name $clock $edge $check $rf $value"
      }
    }
  }

  # clock to output for each launching clock edge, paths from inputs aside: the latest
  # arrival, which the model gives, and the earliest, which it cannot
  sta::worst_slack_cmd max
  set scene [sta::cmd_scene]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set load [[[$pin term] net] capacitance $scene max]
    set vertex [lindex [$pin vertices] 0]
    foreach {min_max label} {max output min output_min} {
      set found [dict create]
      foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf $min_max]
        while { [$paths has_next] } {
          set path [$paths next]
          if { [[[$path start_path] pin] is_top_level_port] } {
            continue
          }
          if { ![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark] } {
            utl::error FLW 97 "$name: no clock edge in the path tag [$path tag]"
          }
          set edge [dict get $edges $mark]
          set value [expr { [$path arrival] - [[sta::find_clock $clock] time $edge] }]
          set key [list [dict get $clock_ports $clock] $edge $rf]
          if { ![dict exists $found $key]
               || ($min_max == "max" && $value > [dict get $found $key])
               || ($min_max == "min" && $value < [dict get $found $key]) } {
            dict set found $key $value
          }
        }
        $paths finish
      }
      dict for {key value} $found {
        puts $out "$label $name [join $key] $value $load"
      }
    }
  }

  # clock latency: the earliest and latest arrival of each clock edge at its registers
  foreach clock [all_clocks] {
    set port [dict get $clock_ports [get_name $clock]]
    foreach rf {rise fall} {
      foreach min_max {min max} {
        set found {}
        foreach pin [all_registers -clock $clock -clock_pins] {
          set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf $min_max]
          if { $path == "NULL" } {
            continue
          }
          set value [expr { [$path arrival] - [$clock time $rf] }]
          if { $found == "" || ($min_max == "max" && $value > $found) || ($min_max == "min" && $value < $found) } {
            set found $value
          }
        }
        if { $found == "" } {
          utl::error FLW 96 "[get_name $clock]: no arrival at a register clock pin"
        }
        puts $out "latency $port $rf $min_max $found"
      }
    }
  }
} else {
  utl::error FLW 98 "CHECK_PART is $::env(CHECK_PART), not layout or timing"
}

# A list without its last line was cut short, which the check refuses.
puts $out "end"
close $out
file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
