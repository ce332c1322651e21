# Functional ECO on a routed, extracted block: the gate-level patch is applied to the
# database, new cells are legalized around locked neighbours, and only the nets whose
# pins changed are routed again.
source [file dirname [info script]]/corners.tcl

set start $::env(PATCH_START)
set ::stage $::env(PATCH_STAGE)
read_db $flow_dir/$start.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/$start.spef
}
set_false_path -hold -from [get_ports scan_en]

set db [ord::get_db]
set block [ord::get_db_block]
set summary $reports/$::stage.txt
file delete $summary
timing_summary "$start, extracted" $summary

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

# names of new registers and their nets are escaped as synthesis names are
proc layout_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc patch_source { source } {
  set kind [lindex $source 0]
  set value [lrange $source 1 end]
  if { $kind == "net" } {
    set net [[ord::get_db_block] findNet [lindex $value 0]]
    if { $net == "NULL" } {
      set net [[ord::get_db_block] findNet [layout_name [lindex $value 0]]]
    }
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
  if { $inst == "NULL" || $net == "NULL" } {
    utl::error FLW 82 "$name or $net_name is already in the layout"
  }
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

# A new flip-flop becomes the scan flip-flop of its drive and edge, as in the scan stage.
# Its inputs are connected once the whole patch has made its nets, its clock once it is
# placed, and its scan pins once it is legal.
set ::new_registers {}
proc patch_register { name master_name output net_name args } {
  if { ![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_.*)$} $master_name -> edge drive suffix] } {
    utl::error FLW 76 "$name: no scan flip-flop for $master_name"
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
  if { $master == "NULL" } {
    utl::error FLW 77 "no SDF${edge}x${drive}_$suffix for $name"
  }
  set inst [odb::dbInst_create $block $master [layout_name $name]]
  set net [odb::dbNet_create $block [layout_name $net_name]]
  if { $inst == "NULL" || $net == "NULL" } {
    utl::error FLW 83 "$name or $net_name is already in the layout"
  }
  [$inst findITerm $output] connect $net
  lappend ::new_cells $inst
  lappend ::new_registers [list $inst $args]
}

global_route -start_incremental
source $::env(PATCH_FILE)

set clock_links {}
foreach entry $::new_registers {
  lassign $entry inst pins
  foreach pin $pins {
    lassign $pin terminal source
    if { [lindex $source 0] == "nearest" } {
      lappend clock_links [list $inst $terminal [lrange $source 1 end]]
    } else {
      [$inst findITerm $terminal] connect [patch_source $source]
    }
  }
}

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
# A cell none of whose neighbours is placed yet, such as a new register amid new logic,
# waits for a later pass. Every cell gets at least two passes.
set pass 0
while { 1 } {
  incr pass
  set waiting {}
  foreach inst $::new_cells {
    set centre [neighbours_centre $inst $placed]
    if { $centre == {} } {
      lappend waiting [$inst getName]
      continue
    }
    lassign $centre x y
    $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] [expr { $y - [[$inst getMaster] getHeight] / 2 }]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if { $pass >= 2 && ![llength $waiting] } {
    break
  }
  if { $pass == 20 } {
    utl::error FLW 74 "[lindex $waiting 0] and [expr { [llength $waiting] - 1 }] more connect to no placed cell"
  }
}

# The clock of a new register is the tree net of the nearest flip-flop of the same clock,
# so that it hangs on the tree as its neighbours do.
foreach link $clock_links {
  lassign $link inst terminal references
  lassign [$inst getLocation] x y
  set nearest NULL
  set nearest_distance 0
  foreach reference $references {
    lassign $reference name pin
    set other [find_inst $name]
    if { $other == "NULL" || [[$other findITerm $pin] getNet] == "NULL" } {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $nearest == "NULL" || $distance < $nearest_distance } {
      set nearest [[$other findITerm $pin] getNet]
      set nearest_distance $distance
    }
  }
  if { $nearest == "NULL" } {
    utl::error FLW 78 "no flip-flop of the clock of [$inst getName] is in the layout"
  }
  [$inst findITerm $terminal] connect $nearest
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

# scan
# Each new register goes into a chain after the nearest flip-flop of its clock whose scan
# output feeds the next flip-flop of its chain directly, and takes that flop's scan enable.
proc chain_successor { flop } {
  set net [[$flop findITerm QN] getNet]
  if { $net == "NULL" } {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]] } {
      return $iterm
    }
  }
  return NULL
}

set stitched {}
foreach link $clock_links {
  lassign $link inst terminal references
  lassign [$inst getLocation] x y
  set candidates {}
  foreach reference $references {
    set other [find_inst [lindex $reference 0]]
    if { $other == "NULL" || ![string match SDF* [[$other getMaster] getName]] } {
      continue
    }
    lassign [$other getLocation] other_x other_y
    lappend candidates [list [expr { abs($other_x - $x) + abs($other_y - $y) }] $other]
  }
  set done 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    set previous [lindex $candidate 1]
    set next_si [chain_successor $previous]
    if { $next_si == "NULL" } {
      continue
    }
    [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
    [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    $next_si disconnect
    $next_si connect [[$inst findITerm QN] getNet]
    lappend stitched "[$inst getName] after [$previous getName], before [[$next_si getInst] getName]"
    set done 1
    break
  }
  if { !$done } {
    utl::error FLW 79 "no chain near [$inst getName] to stitch it into"
  }
}

# chains traced from the scan inputs, with the clock domains of the start's report
proc chain_trace { index } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while { 1 } {
    set found {}
    set stack [list $net]
    set seen {}
    while { [llength $stack] } {
      set current [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if { [lsearch -exact $seen $current] >= 0 } {
        continue
      }
      lappend seen $current
      foreach bterm [$current getBTerms] {
        if { [regexp {^scan_out\[[0-9]+\]$} [$bterm getName]] } {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { $pin == "SI" && [string match SDF* $master] } {
          lappend found [list flop $cell]
        } elseif { $pin == "A" && [regexp {^(BUF|INV|HB)} $master] } {
          lappend stack [[$cell findITerm Y] getNet]
        }
      }
    }
    if { [llength $found] != 1 } {
      utl::error FLW 80 "chain $index forks or ends after [llength $flops] flops"
    }
    lassign [lindex $found 0] kind object
    if { $kind == "port" } {
      return $flops
    }
    if { [llength $flops] > 2000 } {
      utl::error FLW 81 "chain $index loops"
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
}

set start_chains [open $::env(PATCH_CHAINS)]
set chains_report [open $reports/scan_chains_$::stage.txt w]
foreach line [split [string trim [read $start_chains]] \n] {
  lassign $line word index domain
  set flops [chain_trace $index]
  puts $chains_report "chain $index $domain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $start_chains
close $chains_report

set out [open $summary a]
puts $out "scan: [llength $stitched] new registers stitched"
foreach line $stitched {
  puts $out "  $line"
}
close $out

set out [open $summary a]
puts $out "patch: [llength $::new_cells] cells added, [llength $removed] removed\
  ([llength $layout_only] of them not listed by the patch: the layout's old cones differ from\
  the synthesis that the patch was generated from), [llength $::lost_loads] inputs moved"
foreach name $layout_only {
  puts $out "  removed, not listed by the patch: $name"
}
foreach name $expected_kept {
  puts $out "  listed by the patch as not read, still read in the layout and kept: $name"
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
  # A pin that had no access point in an earlier attempt of this stage (DRT-1231, met on
  # nets that the patch did not touch once the router rips up wires round the new cells)
  # has its net's wire removed too, so that the router finds the pin's access afresh.
  set access {}
  if { $round == "patch" && [file exists $::env(PATCH_ACCESS_PINS)] } {
    set file [open $::env(PATCH_ACCESS_PINS)]
    set pins [split [string trim [read $file]] "\n"]
    close $file
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
      if { $inst == "NULL" } {
        utl::error FLW 84 "pin $pin of an earlier attempt is not in the layout"
      }
      set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        utl::error FLW 85 "pin $pin of an earlier attempt has no net"
      }
      set net [$iterm getNet]
      if { [lsearch -exact $rerouted [$net getName]] < 0 } {
        set wire [$net getWire]
        if { $wire != "NULL" } {
          odb::dbWire_destroy $wire
        }
        lappend rerouted [$net getName]
      }
      lappend access [list [$net getName] $pin]
    }
  }

  set out [open $::summary a]
  puts $out "$round: [llength $rerouted] nets to route again"
  foreach name $rerouted {
    puts $out "  route $name"
  }
  foreach entry $access {
    puts $out "  access: [lindex $entry 0] routed again, since its pin [lindex $entry 1] had no access point in an earlier attempt"
  }
  close $out
  global_route -end_incremental -congestion_report_file $::reports/${::stage}_congestion_$round.rpt

  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $::reports/${::stage}_drc_$round.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set_thread_count $::env(NUM_CORES)
  set out [open $::summary a]
  puts $out "$round: router violations $violations"
  close $out
  if { $violations > 0 } {
    write_db $::flow_dir/${::stage}_failed.odb
    utl::error FLW 75 "$round left $violations router violations, see $::reports/${::stage}_drc_$round.rpt"
  }

  # extract_parasitics drops the router's patches, so the database is written before it
  write_db $::flow_dir/$::stage.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::flow_dir/$::stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/$::stage.spef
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
# Slew and capacitance over their limits after the patch are counted for the summary. The
# patch itself buffers an old net that takes many new loads (scripts/eco_patch.py); with the
# extracted parasitics loaded, repair_design falls back to wire-load models and tries every
# net of the block, so it is not run here, and the sign-off's electrical check judges.
set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
set out [open $summary a]
puts $out "repair: $electrical slew and capacitance limits exceeded"
close $out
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
# Pins are found one name at a time: a list of escaped names given to get_pins as a whole
# misses every name with an escaped bracket.
proc pins_named { names } {
  set pins {}
  foreach name $names {
    set found [get_pins -quiet $name]
    if { [llength $found] != 1 } {
      utl::error FLW 86 "pin $name is not in the timing graph"
    }
    lappend pins {*}$found
  }
  return $pins
}
set new_pins {}
foreach inst $::new_cells {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend new_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
report_checks -path_delay max -through [pins_named $new_pins] -group_path_count 5 -scenes slow \
  -format full_clock_expanded > $reports/${::stage}_setup.txt
report_checks -path_delay min -through [pins_named $new_pins] -group_path_count 5 -scenes fast \
  -format full_clock_expanded > $reports/${::stage}_hold.txt
report_checks -path_delay max -to [pins_named $::rewired_pins] -group_path_count 5 -scenes slow \
  -format full_clock_expanded >> $reports/${::stage}_setup.txt
report_checks -path_delay min -to [pins_named $::rewired_pins] -group_path_count 5 -scenes fast \
  -format full_clock_expanded >> $reports/${::stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${::stage}_drv.txt
# the block's worst paths, beside those through the new logic
report_checks -path_delay max -group_path_count 3 -scenes slow -format full_clock_expanded > $reports/${::stage}_worst.txt
report_checks -path_delay min -group_path_count 3 -scenes fast -format full_clock_expanded >> $reports/${::stage}_worst.txt
puts [exec cat $summary]
