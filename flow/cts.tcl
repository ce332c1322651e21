source [file dirname [info script]]/corners.tcl

read_db $flow_dir/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc slvt_share { } {
  set all 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] || [string match TAPCELL* $name] } {
      continue
    }
    incr all
    if { [string match *_ASAP7_75t_SL $name] } {
      incr slvt
    }
  }
  return [expr { 100.0 * $slvt / $all }]
}

# The macros' clock pins come off the clock nets for the tree builder, which would
# otherwise give them a macro tree of their own, clocked well before the registers.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach name $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $name]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "took [llength $macro_clock_pins] macro clock pins off the clock nets"

# clock tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFER) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

# clock roots
# The tree builder puts a root buffer at the middle of its sinks. It goes beside its
# clock pin instead, so that the buffer drives the long wire into the core rather than
# the outside driver does.
set core [$block getCoreArea]
set roots {}
foreach port {clk s_axi_aclk} {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  set x [expr { min(max([$pin_box xCenter], [$core xMin]), [$core xMax]) }]
  set y [expr { min(max([$pin_box yCenter], [$core yMin]), [$core yMax]) }]
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      set root [$iterm getInst]
      lassign [$root getLocation] old_x old_y
      $root setLocation $x $y
      lappend roots [format "%s root %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" $port [$root getName] \
        [expr { double($old_x) / $dbu }] [expr { double($old_y) / $dbu }] \
        [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    }
  }
}

# macros onto the register tree
# Each macro gets a buffer of its own beside its clock pins, fed from the net that feeds
# the nearest leaf buffer, so that it is clocked with the registers around it. The search
# runs below the net that the pins came from and through tree buffers only, so that a
# gated clock stays gated.
proc nearest_leaf { root x y } {
  set best NULL
  set best_distance 1e30
  set queue [list $root]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver [$iterm getInst]
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^BUF} $master] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend queue $output
        }
      } elseif { [regexp {^(SDF|DFF)} $master] } {
        set leaf 1
      }
    }
    if { !$leaf || $driver == "NULL" } {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  return $best
}

set macros [dict create]
foreach entry $macro_clock_pins {
  dict lappend macros [[[lindex $entry 0] getInst] getName] $entry
}
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUFFER)]
set index 0
dict for {name entries} $macros {
  lassign [lindex $entries 0] iterm net
  set pin_box [$iterm getBBox]
  set macro_box [[$iterm getInst] getBBox]
  set leaf_buffer [nearest_leaf $net [$pin_box xCenter] [$pin_box yCenter]]
  set feed [expr { $leaf_buffer == "NULL" ? $net : [[$leaf_buffer findITerm A] getNet] }]

  # The macro's inputs need 50 ps of hold in its view, against a few ps for a flop, so
  # its clock is taken CTS_MACRO_LEVELS tree buffers above the leaf level, which
  # clocks it earlier than the registers that feed it. Its input paths have over
  # 200 ps of setup slack to give.
  for { set level 0 } { $level < $::env(CTS_MACRO_LEVELS) && $feed != $net } { incr level } {
    set driver NULL
    foreach candidate [$feed getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      break
    }
    set feed [[$driver findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set clock_net [odb::dbNet_create $block macro_clock_net_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  foreach entry $entries {
    [lindex $entry 0] connect $clock_net
  }
  if { [$pin_box xCenter] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xCenter] } {
    set x [expr { [$macro_box xMin] - [$buffer_master getWidth] - $dbu }]
  } else {
    set x [expr { [$macro_box xMax] + $dbu }]
  }
  $buffer setLocation $x [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  puts "$name clocked by [$buffer getName] from [$feed getName]"
  incr index
}

# s_axi_aclk against clk
# The register-port tree is a fraction of the core tree, so delay goes in at its root
# until the two mean arrivals at the slow corner are within the tolerance.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set axi_port [$block findBTerm s_axi_aclk]
set axi_box [$axi_port getBBox]
set axi_x [expr { double([$axi_box xMin] + [$axi_box xMax]) / 2 / $dbu }]
set axi_y [expr { double([$axi_box yMax]) / $dbu + 1.0 }]
set tolerance $::env(CTS_AXI_TOLERANCE)
set gap [expr { [mean_clock_arrival clk slow] - [mean_clock_arrival s_axi_aclk slow] }]
puts [format "s_axi_aclk arrives %.1f ps before clk" $gap]
set delay_buffers 0
while { $gap > $tolerance && $delay_buffers < 40 } {
  insert_buffer -net [get_nets [[$axi_port getNet] getName]] -buffer_cell $::env(CTS_DELAY_BUFFER) \
    -location [list $axi_x $axi_y] -buffer_name axi_clock_delay_$delay_buffers
  incr delay_buffers
  estimate_parasitics -placement
  set last $gap
  set gap [expr { [mean_clock_arrival clk slow] - [mean_clock_arrival s_axi_aclk slow] }]
  if { $gap < -$tolerance } {
    # insert_buffer numbers the name it is given, so the new buffer is found as the
    # pin's load. remove_buffers with no match would strip every buffer, the tree too.
    set newest ""
    foreach iterm [[$axi_port getNet] getITerms] {
      set newest [[$iterm getInst] getName]
    }
    if { ![string match axi_clock_delay_* $newest] } {
      utl::error FLW 21 "no delay buffer found at the s_axi_aclk pin"
    }
    remove_buffers [get_cells $newest]
    incr delay_buffers -1
    estimate_parasitics -placement
    set gap $last
    break
  }
}
puts "$delay_buffers delay buffers at the s_axi_aclk root"

detailed_placement

# port budgets now count from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan chains in the order of the tree's leaves, with the hold classes before and after
source [file dirname [info script]]/hold_classes.tcl
set summary $reports/cts.txt
file delete $summary
set_false_path -setup -from [get_ports scan_en]
unset_case_analysis [get_ports scan_en]
hold_classes "after the tree, chains as stitched at placement, scan_en free" $summary $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
source [file dirname [info script]]/scan_reorder.tcl
estimate_parasitics -placement

set out [open $summary a]
foreach corner {slow fast} {
  puts $out [format "mean arrival %-4s clk %6.1f ps  s_axi_aclk %6.1f ps" $corner \
    [mean_clock_arrival clk $corner] [mean_clock_arrival s_axi_aclk $corner]]
}
puts $out "$delay_buffers delay buffers at the s_axi_aclk root"
puts $out [join $roots \n]
puts $out [format "SLVT share before repair %.1f%%" [slvt_share]]
close $out
timing_summary "after the tree, before repair" $summary
clock_tree_report "after the tree, before repair" $summary
set out [open $summary a]
puts $out [exec cat $reports/scan_reorder.txt]
close $out

# repair at both corners
# scan_en is freed for the electrical repair and for hold, so that its tree is built and
# the shift paths from chain to chain and its own paths get their hold buffers. Its own
# setup paths are cut here: the shift mode times them at the tester clock, and at the
# functional period they would hold back the hold repair.
# Hold endpoints are classed before the repair with scan_en free, as the repair sees them.
set_false_path -setup -from [get_ports scan_en]
unset_case_analysis [get_ports scan_en]
set hold_before [hold_classes "after the tree, before repair, scan_en free" $summary $::env(HOLD_MARGIN)]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
  -max_passes $::env(CTS_REPAIR_PASSES)
unset_case_analysis [get_ports scan_en]
set names_before [instance_names]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
hold_buffers_by_class "hold repair after the tree" $summary $names_before $hold_before
set_case_analysis 0 [get_ports scan_en]

set share [slvt_share]

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

set out [open $summary a]
puts $out [format "SLVT share after repair %.1f%% (limit %s%%)" $share $::env(SLVT_LIMIT)]
close $out
timing_summary "after repair" $summary
unset_case_analysis [get_ports scan_en]
timing_summary "after repair, scan_en free" $summary min
set_case_analysis 0 [get_ports scan_en]
report_clock_skew >> $summary
clock_tree_report "after repair" $summary

# Trunk nets of the tree, those that feed no register or macro, keep twice the spacing
# on CTS_TRUNK_LAYERS, which keeps coupling and its delay change off them. The width
# stays at the default: M2 to M6 accept only rectangles (LEF58_RECTONLY), and a double-width
# trunk met default-width vias and pins in L shapes (Rect Only violations that the
# router had not cleared after 15 passes). The rule goes on once the repair is done, as
# repair_timing can stop on it (ODB-0445).
set tech [ord::get_db_tech]
set spacings {}
foreach name $::env(CTS_TRUNK_LAYERS) {
  set layer [$tech findLayer $name]
  lappend spacings $name [expr { 2.0 * [$layer getSpacing] / $dbu }]
}
create_ndr -name clock_trunk -spacing $spacings
set trunks 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$iterm isOutputSignal] && ([$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]) } {
      set leaf 1
      break
    }
  }
  if { !$leaf } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
set out [open $summary a]
puts $out "clock trunk rule (2 x spacing on $::env(CTS_TRUNK_LAYERS)) on $trunks nets"
close $out
report_checks -path_delay max -group_path_count 5 -sort_by_slack -scenes slow \
  -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -scenes fast \
  -format full_clock_expanded > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt
report_design_area >> $summary

if { $share > $::env(SLVT_LIMIT) } {
  utl::error FLW 20 [format "SLVT share %.1f%% is over %s%%" $share $::env(SLVT_LIMIT)]
}

write_db $flow_dir/4_cts.odb
puts [exec cat $summary]
