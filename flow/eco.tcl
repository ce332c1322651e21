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
  set hold [expr { min($hold, [port_hold]) }]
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

# The port budgets count from the register nearest the mean clock arrival. The sign-off
# picks it with one corner loaded, while with both corners loaded at_mean_arrival takes the
# pin nearest both means, which reached the fast corner 12 ps after its mean (run r22b).
# The registers that capture input ports get that lag as hold uncertainty in a check and a
# repair of their own, with scan_en at 0 so that only their data paths see it. scan_en is
# left out, since it reaches every scan flip-flop and its hold is timed in the shift mode.
set port_lag 0.0
foreach clock {clk s_axi_aclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach key [array names ::clock_arrival::chosen $name,*] {
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise 1] $name] {
      set port_lag [expr { max($port_lag, $time - [dict get $means $corner]) }]
    }
  }
}
set port_lag [sta::time_sta_ui $port_lag]
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if { [get_full_name $port] != "scan_en" } {
    lappend port_inputs $port
  }
}
set port_registers [dict create]
unset_case_analysis [get_ports scan_en]
foreach path_end [find_timing_paths -from $port_inputs -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
  if { $iterm != "NULL" } {
    dict set port_registers [[$iterm getInst] getName] 1
  }
}
set_case_analysis 0 [get_ports scan_en]
set port_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm != "NULL" && [dict exists $port_registers [[$iterm getInst] getName]] } {
    lappend port_clock_pins $pin
  }
}
if { ![regexp {set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} $sdc -> clock_hold_uncertainty] } {
  utl::error FLW 62 "no hold uncertainty of all clocks in $::env(SDC_FILE)"
}

# a pin's uncertainty stands in for its clock's
proc port_hold { } {
  if { [llength $::port_clock_pins] == 0 } {
    return inf
  }
  set_clock_uncertainty -hold [expr { $::clock_hold_uncertainty + $::port_lag }] $::port_clock_pins
  set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  unset_clock_uncertainty -hold $::port_clock_pins
  return $slack
}
set out [open $summary a]
puts $out [format "port reference %.1f ps after the mean at its latest corner, %d registers that capture inputs: hold %.1f ps with the lag, scan_en 0" \
  $port_lag [llength $port_clock_pins] [port_hold]]
close $out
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
  if { [port_hold] < $::env(ECO_HOLD_MARGIN) } {
    set_clock_uncertainty -hold [expr { $clock_hold_uncertainty + $port_lag }] $port_clock_pins
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    unset_clock_uncertainty -hold $port_clock_pins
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

  # A pin that had no access point in an earlier attempt of this stage (DRT-1231, met on
  # nets that the round did not touch) has its net's wire removed too.
  if { [file exists $::env(ECO_ACCESS_PINS)] } {
    set file [open $::env(ECO_ACCESS_PINS)]
    set pins [split [string trim [read $file]] "\n"]
    close $file
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
      if { $inst == "NULL" } {
        utl::error FLW 63 "pin $pin of an earlier attempt is not in the layout"
      }
      set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        utl::error FLW 64 "pin $pin of an earlier attempt has no net"
      }
      set wire [[$iterm getNet] getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
        incr rerouted
      }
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
