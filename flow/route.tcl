source [file dirname [info script]]/corners.tcl

read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set summary $reports/route.txt
file delete $summary
source [file dirname [info script]]/hold_classes.tcl

# global route
# Without -allow_congestion the router stops on any overflow that is left.
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary "global route" $summary

# hold uncertainty between the clocks, as the SDC sets it
set sdc_file [open $::env(SDC_FILE)]
set sdc [read $sdc_file]
close $sdc_file
set crossings {}
foreach {from to} {clk s_axi_aclk s_axi_aclk clk} {
  if { ![regexp "set_clock_uncertainty -from $from -to $to -hold (\[0-9.\]+)" $sdc -> value] } {
    utl::error FLW 42 "no hold uncertainty from $from to $to in $::env(SDC_FILE)"
  }
  lappend crossings $from $to $value
}

# repair on the global routes, where setup fails or hold lacks its margin
# scan_en is freed for hold, with its own setup paths cut, as in the clock tree stage.
# Extraction takes up to 14 ps of hold from the global-route estimate, and up to 18 ps
# on the paths between clk and s_axi_aclk: these share no clock path, so the errors of
# the two trees add up. Those paths are repaired with HOLD_CROSSING_MARGIN more
# uncertainty, which is put back afterwards. Legalizing the hold buffers and routing
# them took up to 10 ps back, so the repair runs again until the margin holds.
proc worst_slacks { } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports scan_en]
  return [list $setup $hold]
}

# The macros' clock pins hang on buffers of their own beside the register tree, so their
# hold checks, like the crossings, share less clock path with their launch than registers
# do: they are repaired with HOLD_MACRO_MARGIN more uncertainty at those pins.
set macro_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm != "NULL" && [[[$iterm getInst] getMaster] isBlock] } {
    lappend macro_clock_pins $pin
  }
}
if { [llength $macro_clock_pins] == 0 } {
  utl::error FLW 44 "no macro clock pins found"
}
if { ![regexp {set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} $sdc -> clock_hold_uncertainty] } {
  utl::error FLW 43 "no hold uncertainty for all clocks in $::env(SDC_FILE)"
}

set_false_path -setup -from [get_ports scan_en]
unset_case_analysis [get_ports scan_en]
set hold_global [hold_classes "global route, before repair, scan_en free" $summary $::env(ROUTE_HOLD_MARGIN)]
set_case_analysis 0 [get_ports scan_en]
set names_before [instance_names]
lassign [worst_slacks] setup_slack hold_slack
set pass 0
while { ($setup_slack < 0 || $hold_slack < $::env(ROUTE_HOLD_MARGIN)) && $pass < $::env(ROUTE_REPAIR_PASSES) } {
  incr pass
  global_route -start_incremental
  if { $setup_slack < 0 } {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
      -max_passes $::env(CTS_REPAIR_PASSES)
  }
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  foreach {from to value} $crossings {
    set_clock_uncertainty -from $from -to $to -hold [expr { $value + $::env(HOLD_CROSSING_MARGIN) }]
  }
  set_clock_uncertainty -hold [expr { $clock_hold_uncertainty + $::env(HOLD_MACRO_MARGIN) }] $macro_clock_pins
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
  foreach {from to value} $crossings {
    set_clock_uncertainty -from $from -to $to -hold $value
  }
  unset_clock_uncertainty -hold $macro_clock_pins
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_$pass.rpt
  estimate_parasitics -global_routing
  timing_summary "global route, after repair pass $pass" $summary
  unset_case_analysis [get_ports scan_en]
  timing_summary "global route, after repair pass $pass, scan_en free" $summary min
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes fast -format end
  set_case_analysis 0 [get_ports scan_en]
  lassign [worst_slacks] setup_slack hold_slack
}

unset_case_analysis [get_ports scan_en]
hold_buffers_by_class "hold repair on the global routes" $summary $names_before $hold_global
hold_classes "global route, after repair, scan_en free" $summary 0
set hold_estimate [hold_endpoint_slacks fast 40]
set_case_analysis 0 [get_ports scan_en]
clock_tree_report "global route" $summary

# limits before detailed routing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if { $setup_slack < $::env(ROUTE_SETUP_LIMIT) } {
  utl::error FLW 30 [format "setup slack %.1f ps at global route is under %s ps" $setup_slack $::env(ROUTE_SETUP_LIMIT)]
}
unset_case_analysis [get_ports scan_en]
foreach corner {slow fast} {
  set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  if { $hold_slack < $::env(ROUTE_HOLD_LIMIT) } {
    utl::error FLW 39 [format "hold slack %.1f ps at global route, %s corner, is under %s ps" \
      $hold_slack $corner $::env(ROUTE_HOLD_LIMIT)]
  }
}
set_case_analysis 0 [get_ports scan_en]

# detailed route
set_thread_count $::env(ROUTE_THREADS)
set route_start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -output_maze $flow_dir/route_maze.log \
  -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set violations [drt::detailed_route_num_drvs]
set route_time [expr { [clock seconds] - $route_start }]
set_thread_count $::env(NUM_CORES)

# A run that is not clean leaves its database aside, so that make does not take it as done.
if { $violations > 0 } {
  write_db $flow_dir/5_route_failed.odb
} else {
  write_db $flow_dir/5_route.odb
}

# extracted timing, one SPEF read into each corner
# A failed report must not cost the routed database, so it is only printed.
if { [catch {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $flow_dir/5_route.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/5_route.spef
  }
  timing_summary "detailed route, extracted" $summary
  unset_case_analysis [get_ports scan_en]
  timing_summary "detailed route, extracted, scan_en free" $summary min
  hold_classes "detailed route, extracted, scan_en free" $summary 0
  hold_shift_report "global route to extraction, fast corner" $summary $hold_estimate [hold_endpoint_slacks fast 60]
  set_case_analysis 0 [get_ports scan_en]
  clock_tree_report "detailed route, extracted" $summary
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -scenes slow \
    -format full_clock_expanded > $reports/route_setup.txt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -scenes fast \
    -format full_clock_expanded > $reports/route_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv.txt
} message] } {
  puts "extracted timing not reported: $message"
}

set out [open $summary a]
puts $out "router violations $violations"
puts $out "detailed route $route_time s on $::env(ROUTE_THREADS) threads"
close $out
puts [exec cat $summary]

if { $violations > 0 } {
  utl::error FLW 31 "detailed route left $violations violations, see $reports/route_drc.rpt"
}
