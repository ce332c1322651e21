# Functional ECO on release 1.0's routed block: the gate-level patch is applied to the
# database, new cells are legalized around locked neighbours, and only the nets whose
# pins changed are routed again.
source [file dirname [info script]]/corners.tcl

read_db $flow_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_eco.spef
}
set_false_path -hold -from [get_ports scan_en]

set db [ord::get_db]
set block [ord::get_db_block]
set summary $reports/patch.txt
file delete $summary
timing_summary "release 1.0, extracted" $summary

# nets with their pins, to find the nets that the patch touched
proc net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set pins_before [net_pins]
set ::new_cells {}
set ::lost_loads {}
set ::unread {}
set ::rewired_pins {}

# the database escapes brackets that are not a bus index
proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc patch_source { source } {
  set kind [lindex $source 0]
  set value [lrange $source 1 end]
  if { $kind == "net" } {
    set net [[ord::get_db_block] findNet [lindex $value 0]]
    if { $net == "NULL" } {
      utl::error FLW 70 "patch net $value is used before it is made"
    }
    return $net
  }
  foreach pin $value {
    lassign $pin name terminal
    set inst [find_inst $name]
    if { $inst == "NULL" } {
      continue
    }
    set iterm [$inst findITerm $terminal]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  utl::error FLW 71 "no pin of the layout carries $source"
}

proc patch_cell { name master_name output net_name args } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 72 "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm $output] connect $net
  foreach pin $args {
    lassign $pin terminal source
    [$inst findITerm $terminal] connect [patch_source $source]
  }
  lappend ::new_cells $inst
}

proc patch_connect { name terminal source } {
  set inst [find_inst $name]
  if { $inst == "NULL" } {
    utl::error FLW 73 "no instance $name in the layout"
  }
  set iterm [$inst findITerm $terminal]
  lappend ::rewired_pins $name/$terminal
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_source $source]
  if { $old != "NULL" } {
    lappend ::lost_loads $old
  }
}

proc patch_unread { name } {
  lappend ::unread $name
}

global_route -start_incremental
source $::env(PATCH_FILE)

# dead logic
# A net that lost its last load takes its driver with it, back to the registers, so the
# old cone goes together with any buffers that the flow added to it.
proc sequential { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL|fake)} [$master getName]] }]
}

set removed {}
set work {}
foreach net $::lost_loads {
  lappend work [$net getName]
}
while { [llength $work] } {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if { $net == "NULL" || [$net isSpecial] || [llength [$net getBTerms]] } {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$iterm getSigType] == "SIGNAL" } {
      incr loads
    }
  }
  if { $loads || $driver == "NULL" || [sequential $driver] } {
    continue
  }
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend work [[$iterm getNet] getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

set expected_kept {}
foreach name $::unread {
  if { [lsearch -exact $removed $name] < 0 } {
    lappend expected_kept $name
  }
}
set layout_only {}
foreach name $removed {
  if { [lsearch -exact $::unread $name] < 0 } {
    lappend layout_only $name
  }
}

# new cells beside the cells that they connect to
proc neighbours_centre { inst placed } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getSigType] != "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if { $neighbour == $inst || ![dict exists $placed [$neighbour getName]] } {
        continue
      }
      set box [$neighbour getBBox]
      set sum_x [expr { $sum_x + [$box xMin] + [$box xMax] }]
      set sum_y [expr { $sum_y + [$box yMin] + [$box yMax] }]
      incr count 2
    }
  }
  if { !$count } {
    return {}
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    dict set placed [$inst getName] 1
  }
}
foreach pass {1 2} {
  foreach inst $::new_cells {
    set centre [neighbours_centre $inst $placed]
    if { $centre == {} } {
      utl::error FLW 74 "[$inst getName] connects to no placed cell"
    }
    lassign $centre x y
    $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] [expr { $y - [[$inst getMaster] getHeight] / 2 }]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}

# the cells named move into legal sites, and every other cell is locked where it is
proc legalize { movable } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $movable [$inst getName]] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set new_names {}
foreach inst $::new_cells {
  lappend new_names [$inst getName]
}
legalize $new_names

set out [open $summary a]
puts $out "patch: [llength $::new_cells] cells added, [llength $removed] removed\
  ([llength $layout_only] of them added by the flow after synthesis), [llength $::lost_loads] inputs moved"
foreach name $layout_only {
  puts $out "  removed, not in the synthesis: $name"
}
foreach name $expected_kept {
  puts $out "  not read after the patch in the synthesis, kept in the layout: $name"
}
set moved 0
foreach inst $::new_cells {
  lassign [$inst getLocation] x y
  puts $out [format "  added %-24s %-22s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}
close $out

# only the nets whose pins changed are routed again
proc route_changed { pins_before round } {
  set block [ord::get_db_block]
  set pins_after [net_pins]
  set rerouted {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != [dict get $pins_after $name] } {
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
      lappend rerouted $name
    }
  }
  set out [open $::summary a]
  puts $out "$round: [llength $rerouted] nets to route again"
  foreach name $rerouted {
    puts $out "  route $name"
  }
  close $out
  global_route -end_incremental -congestion_report_file $::reports/patch_congestion_$round.rpt

  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $::reports/patch_drc_$round.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set_thread_count $::env(NUM_CORES)
  set out [open $::summary a]
  puts $out "$round: router violations $violations"
  close $out
  if { $violations > 0 } {
    write_db $::flow_dir/5_patch_failed.odb
    utl::error FLW 75 "$round left $violations router violations, see $::reports/patch_drc_$round.rpt"
  }

  # extract_parasitics drops the router's patches, so the database is written before it
  write_db $::flow_dir/5_patch.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::flow_dir/5_patch.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/5_patch.spef
  }
  timing_summary "$round, extracted" $::summary
  unset_case_analysis [get_ports scan_en]
  timing_summary "$round, extracted, scan_en free" $::summary {min}
  set_case_analysis 0 [get_ports scan_en]
  return $rerouted
}

set rerouted [route_changed $pins_before patch]

# repair of the touched paths
# Every cell and net that the patch left alone is held, so repair can only size the new
# cells and buffer the nets whose pins the patch changed.
set held_before {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if { [$object isDoNotTouch] } {
    lappend held_before $object
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr { [lsearch -exact $::new_cells $inst] < 0 }]
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr { [lsearch -exact $rerouted [$net getName]] < 0 }]
}

set pins_before [net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 0 -max_passes $::env(CTS_REPAIR_PASSES)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
foreach object [concat [$block getInsts] [$block getNets]] {
  $object setDoNotTouch 0
}
foreach object $held_before {
  $object setDoNotTouch 1
}

set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] || [dict get $masters_before $name] != [[$inst getMaster] getName] } {
    lappend repaired $name
  }
}
set out [open $summary a]
puts $out "repair: [llength $repaired] cells added or resized"
foreach name $repaired {
  puts $out "  repaired $name"
}
close $out
if { [llength $repaired] } {
  legalize $repaired
  route_changed $pins_before repair
  foreach name $repaired {
    lappend ::new_cells [$block findInst $name]
  }
} else {
  global_route -end_incremental
}

# paths through the new logic
set new_pins {}
foreach inst $::new_cells {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend new_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
report_checks -path_delay max -through [get_pins $new_pins] -group_path_count 5 -scenes slow \
  -format full_clock_expanded > $reports/patch_setup.txt
report_checks -path_delay min -through [get_pins $new_pins] -group_path_count 5 -scenes fast \
  -format full_clock_expanded > $reports/patch_hold.txt
report_checks -path_delay max -to [get_pins $::rewired_pins] -group_path_count 5 -scenes slow \
  -format full_clock_expanded >> $reports/patch_setup.txt
report_checks -path_delay min -to [get_pins $::rewired_pins] -group_path_count 5 -scenes fast \
  -format full_clock_expanded >> $reports/patch_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/patch_drv.txt
puts [exec cat $summary]
