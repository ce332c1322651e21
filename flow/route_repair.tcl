source [file dirname [info script]]/common.tcl

# The router sometimes ends with a violation it cannot resolve in place (a clock leaf
# beside a strap's via stack). The nets of each violation and of the cells within a few
# microns of it lose their wires and are routed again on the routed database.
read_db $flow_dir/5_route_failed.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
set window [expr { round($::env(ROUTE_REPAIR_WINDOW) * $dbu) }]

# violations of the routing stage
set file [open $reports/route_drc.rpt]
set boxes {}
set names {}
while { [gets $file line] >= 0 } {
  foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
    lappend names $name
  }
  if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] } {
    lappend boxes [list [expr { round($x0 * $dbu) - $window }] [expr { round($y0 * $dbu) - $window }] \
      [expr { round($x1 * $dbu) + $window }] [expr { round($y1 * $dbu) + $window }]]
  }
}
close $file
if { [llength $boxes] == 0 } {
  utl::error FLW 90 "no violation found in $reports/route_drc.rpt"
}

# cells near the violations
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach window_box $boxes {
    lassign $window_box x0 y0 x1 y1
    if { [$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" } {
        lappend names [$net getName]
      }
    }
  }
}

# A pin that had no access point in an earlier attempt (DRT-1231, on nets away from the
# violations) has its net routed again too, as in the patch stages.
if { [info exists ::env(ROUTE_REPAIR_ACCESS_PINS)] && [file exists $::env(ROUTE_REPAIR_ACCESS_PINS)] } {
  set file [open $::env(ROUTE_REPAIR_ACCESS_PINS)]
  foreach pin [split [string trim [read $file]] "\n"] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    set iterm [expr { $inst == "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr { $slash + 1 }] end]] }]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      utl::error FLW 92 "pin $pin of an earlier attempt has no net"
    }
    lappend names [[$iterm getNet] getName]
  }
  close $file
}

global_route -start_incremental
set rerouted {}
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $reports/route_repair_congestion.rpt

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_repair_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set violations [drt::detailed_route_num_drvs]
set_thread_count $::env(NUM_CORES)

set out [open $reports/route.txt a]
puts $out "route repair: [llength $boxes] violations, [llength $rerouted] nets routed again, router violations $violations"
foreach name $rerouted {
  puts $out "  route $name"
}
close $out
if { $violations > 0 } {
  utl::error FLW 91 "route repair left $violations violations, see $reports/route_repair_drc.rpt"
}

# extract_parasitics drops the router's patches, so the database is written before it
write_db $flow_dir/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/5_route.spef
