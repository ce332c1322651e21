# Repairs that remain after routing are made on the routed block with extracted
# parasitics: new and resized cells are legalized around locked neighbours and only the
# nets whose pins changed are routed again.
source [file dirname [info script]]/corners.tcl

read_db $flow_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source [file dirname [info script]]/hold_classes.tcl

set block [ord::get_db_block]
set summary $reports/eco.txt
file delete $summary

proc extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::flow_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::flow_dir/$name.spef
  }
}

# what is left to fix: setup and hold (hold with scan_en free) and the electrical limits
proc misses { } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports scan_en]
  # sta::max_fanout_violation_count crashes here, so fanout is counted from the report
  report_check_types -max_fanout -violators > $::reports/eco_fanout.txt
  set fanout [regexp -all {VIOLATED} [exec cat $::reports/eco_fanout.txt]]
  set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + $fanout }]
  return [list $setup $hold $electrical]
}

# a net's pins with their cells' masters and places, to find the nets that an edit touched
proc net_shapes { } {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                      [$inst getLocation] [$inst getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# SDC hold uncertainties, as in the routing stage
set sdc_file [open $::env(SDC_FILE)]
set sdc [read $sdc_file]
close $sdc_file
set crossings {}
foreach {from to} {clk s_axi_aclk s_axi_aclk clk} {
  if { ![regexp "set_clock_uncertainty -from $from -to $to -hold (\[0-9.\]+)" $sdc -> value] } {
    utl::error FLW 60 "no hold uncertainty from $from to $to in $::env(SDC_FILE)"
  }
  lappend crossings $from $to $value
}

foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/5_route.spef
}
set_false_path -setup -from [get_ports scan_en]
timing_summary "routed, extracted" $summary
unset_case_analysis [get_ports scan_en]
set hold_routed [hold_classes "routed, extracted, scan_en free" $summary $::env(ECO_HOLD_MARGIN)]
set_case_analysis 0 [get_ports scan_en]

set round 0
set changed 0
lassign [misses] setup_slack hold_slack electrical
while { ($setup_slack < 0 || $hold_slack < $::env(ECO_HOLD_MARGIN) || $electrical > 0)
        && $round < $::env(ECO_ROUNDS) } {
  incr round
  set out [open $summary a]
  puts $out [format "round %d: setup %.1f ps, hold %.1f ps, %d electrical misses" $round $setup_slack $hold_slack $electrical]
  close $out
  set shapes_before [net_shapes]
  set names_before [instance_names]

  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  if { $setup_slack < 0 } {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $::env(CTS_REPAIR_PASSES)
  }
  unset_case_analysis [get_ports scan_en]
  foreach {from to value} $crossings {
    set_clock_uncertainty -from $from -to $to -hold [expr { $value + $::env(ECO_CROSSING_MARGIN) }]
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  foreach {from to value} $crossings {
    set_clock_uncertainty -from $from -to $to -hold $value
  }
  set_case_analysis 0 [get_ports scan_en]
  hold_buffers_by_class "ECO round $round" $summary $names_before $hold_routed

  # new and resized cells are legalized around the others, which are locked where they are
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters_before $name]
         && [dict get $masters_before $name] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires off the nets whose pins changed
  set shapes_after [net_shapes]
  set rerouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $shapes_before $name] || [dict get $shapes_before $name] != [dict get $shapes_after $name] } {
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  set out [open $summary a]
  puts $out "round $round: [expr { [dict size $shapes_after] - [dict size $shapes_before] }] nets added, $rerouted nets to route again"
  close $out
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt

  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $reports/eco_drc_$round.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set_thread_count $::env(NUM_CORES)
  set out [open $summary a]
  puts $out "round $round: router violations $violations"
  close $out
  if { $violations > 0 } {
    write_db $flow_dir/5_eco_failed.odb
    utl::error FLW 61 "ECO round $round left $violations router violations, see $reports/eco_drc_$round.rpt"
  }
  set changed 1

  # extract_parasitics drops the router's patches, so the database is written before it
  write_db $flow_dir/5_eco.odb
  extract 5_eco
  timing_summary "ECO round $round, extracted" $summary
  unset_case_analysis [get_ports scan_en]
  set hold_routed [hold_classes "ECO round $round, extracted, scan_en free" $summary $::env(ECO_HOLD_MARGIN)]
  set_case_analysis 0 [get_ports scan_en]
  lassign [misses] setup_slack hold_slack electrical
}

set out [open $summary a]
if { !$changed } {
  puts $out "nothing to mend: written unchanged"
}
puts $out [format "after %d rounds: setup %.1f ps, hold %.1f ps (scan_en free), %d electrical misses" \
  $round $setup_slack $hold_slack $electrical]
close $out
report_checks -path_delay max -group_path_count 5 -sort_by_slack -scenes slow \
  -format full_clock_expanded > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -scenes fast \
  -format full_clock_expanded > $reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv.txt
if { !$changed } {
  write_db $flow_dir/5_eco.odb
}
puts [exec cat $summary]
