source [file dirname [info script]]/common.tcl

# netlist
set netlist $::env(FLOOR_NETLIST)
if { [file extension $netlist] == ".odb" } {
  read_db $netlist
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $::env(DESIGN_NAME)
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap { value grid } { return [expr { $grid * round(double($value) / $grid) }] }

# synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# outline
set macro_master [[ord::get_db] findMaster fakeregfile_128x64]
set macro_width [expr { double([$macro_master getWidth]) / $dbu }]
set macro_height [expr { double([$macro_master getHeight]) / $dbu }]
set utilization $::env(FLOOR_UTILIZATION)
set aspect $::env(FLOOR_ASPECT)
set core_area [expr { ($cell_area + $macro_area) / $utilization }]
set target_width [expr { sqrt($core_area * $aspect) }]

# The core height is a whole number of 2.16 um (eight rows, 45 M4 tracks), so that a macro
# flush with the top edge has its pins on the M4 tracks. The die keeps a margin for the pins.
set row_grid 2.16
set column_grid 0.432
set margin 2.16
set core_height [snap [expr { $target_width / $aspect }] $row_grid]
set core_width [snap $target_width $column_grid]

# A later release of a product keeps the outline that its first release froze.
if { [info exists ::env(FLOOR_CORE_SIZE)] } {
  lassign $::env(FLOOR_CORE_SIZE) core_width core_height
  puts [format "frozen core %.3f x %.3f um, %.3f x %.3f um from the area" $core_width $core_height \
    [snap $target_width $column_grid] [snap [expr { $target_width / $aspect }] $row_grid]]
}
initialize_floorplan \
  -die_area [list 0 0 [expr { $core_width + 2 * $margin }] [expr { $core_height + 2 * $margin }]] \
  -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]
set core_width [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]

# vote banks, counted in the netlist
set banks 0
foreach inst $macros {
  if { [string match VB* [macro_key [$inst getName]]] } {
    incr banks
  }
}
if { $banks < 5 } {
  utl::error FLW 8 "$banks vote banks found, the rows need at least 5"
}
set north_banks [expr { ($banks + 1) / 2 }]
set strips [expr { ($north_banks + 1) / 2 }]

# cell area by unit, flops at their scan size
set db [ord::get_db]
set unit_area [dict create west 0.0 gaps 0.0 east 0.0 register_file 0.0]
for { set strip 0 } { $strip < $strips } { incr strip } {
  dict set unit_area strip$strip 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [regexp {^DFF([HL])QNx([0-9])_(.*)$} [$master getName] -> edge drive suffix] } {
    set master [$db findMaster SDF${edge}x${drive}_$suffix]
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set name [$inst getName]
  set unit [lindex [split $name /] 0]
  set region ""
  if { [regexp {^VB\\?\[([0-9]+)\\?\]} $name -> bank] } {
    set column [expr { $bank < $north_banks ? $bank : $bank - $north_banks }]
    set region strip[expr { $column / 2 }]
  } else {
    foreach {candidate patterns} [list west $::env(FLOOR_WEST_UNITS) gaps $::env(FLOOR_MIDDLE_UNITS) east $::env(FLOOR_EAST_UNITS)] {
      foreach pattern $patterns {
        if { [string match $pattern $unit] } {
          set region $candidate
          break
        }
      }
      if { $region != "" } {
        break
      }
    }
  }
  if { $region == "" } {
    continue
  }
  dict set unit_area $region [expr { [dict get $unit_area $region] + $area }]
  if { $unit == "u_axi" } {
    dict set unit_area register_file [expr { [dict get $unit_area register_file] + $area }]
  }
}
set sized_area 0.0
dict for {region area} $unit_area {
  if { $region != "register_file" } {
    set sized_area [expr { $sized_area + $area }]
  }
}
if { $sized_area < 0.5 * $cell_area } {
  utl::error FLW 7 "the netlist has no unit hierarchy to size the regions by"
}

# Region widths, west to east: the line buffer column, one strip for each column pair of
# banks with the channel between them, a gap between strips, and the resampler. Every region
# holds its own cells at one density, found by bisection so that the widths fill the core.
set gap $::env(FLOOR_MACRO_GAP)
set footprint [expr { $macro_width * $macro_height }]
set gaps [expr { $strips - 1 }]
set regions [list west [expr { 2 * $footprint }] [expr { $macro_width + $gap }]]
for { set strip 0 } { $strip < $strips } { incr strip } {
  if { $strip > 0 } {
    lappend regions gap$strip 0.0 $gap
  }
  set columns [expr { min(2, $north_banks - 2 * $strip) }]
  set strip_macros [expr { $columns + min(2, max(0, $banks - $north_banks - 2 * $strip)) }]
  lappend regions strip$strip [expr { $strip_macros * $footprint }] [expr { $columns * $macro_width + $gap }]
}
lappend regions east [expr { 4 * $footprint }] [expr { 2 * $macro_width + 2 * $gap }]

proc region_cells { region } {
  if { [string match gap* $region] } {
    return [expr { [dict get $::unit_area gaps] / $::gaps }]
  }
  return [dict get $::unit_area $region]
}

proc region_widths { density } {
  set widths {}
  set total 0.0
  foreach {region macros least} $::regions {
    set width [expr { max($least, ([region_cells $region] / $density + $macros) / $::core_height) }]
    lappend widths $region $width
    set total [expr { $total + $width }]
  }
  return [list $total $widths]
}

set low 0.05
set high 2.0
for { set step 0 } { $step < 60 } { incr step } {
  set density [expr { ($low + $high) / 2 }]
  if { [lindex [region_widths $density] 0] > $core_width } {
    set low $density
  } else {
    set high $density
  }
}
set density $high
set widths [lindex [region_widths $density] 1]
if { $density > $::env(FLOOR_DENSITY) } {
  utl::error FLW 1 [format "core %.3f x %.3f um holds its regions only at density %.2f, above %.2f" \
    $core_width $core_height $density $::env(FLOOR_DENSITY)]
}

# macro columns; pins face east for MY and west for R0
# East macros sit flush with the core edge, off the site grid, since 8.36 um is no whole number of sites.
proc grid_up { value } { return [expr { $::column_grid * ceil($value / $::column_grid - 1e-9) }] }
set x_lb $core_x0
set x [grid_up [expr { $core_x0 + [dict get $widths west] }]]
set bounds [list west $core_x0 $x]
set strip_x {}
for { set strip 0 } { $strip < $strips } { incr strip } {
  if { $strip > 0 } {
    set start $x
    set x [grid_up [expr { $x + [dict get $widths gap$strip] }]]
    lappend bounds gap$strip $start $x
  }
  set start $x
  set columns [expr { min(2, $north_banks - 2 * $strip) }]
  set channel [expr { [dict get $widths strip$strip] - $columns * $macro_width }]
  set x_pair [grid_up [expr { $x + $macro_width + $channel }]]
  lappend strip_x [list $x $x_pair]
  set x [expr { $columns == 2 ? [grid_up [expr { $x_pair + $macro_width }]] : $x_pair }]
  lappend bounds strip$strip $start $x
}
set east_start $x
set x_ss0 [grid_up [expr { $east_start + max($gap, [dict get $unit_area register_file] / $density / $core_height) }]]
set x_ss1 [expr { $core_x1 - $macro_width }]
lappend bounds east $east_start $core_x1
set store_channel [expr { $x_ss1 - $x_ss0 - $macro_width }]
if { $store_channel < $gap } {
  utl::error FLW 6 "store channel of $store_channel um is under $gap um"
}
set y_north [expr { $core_y1 - $macro_height }]
set y_south $core_y0

set macro_plan [dict create \
  LB0 [list $x_lb $y_north MY] LB1 [list $x_lb $y_south MY] \
  SS0 [list $x_ss0 $y_north MY] SS1 [list $x_ss1 $y_north R0] \
  SS2 [list $x_ss0 $y_south MY] SS3 [list $x_ss1 $y_south R0]]
for { set bank 0 } { $bank < $banks } { incr bank } {
  set north [expr { $bank < $north_banks }]
  set column [expr { $north ? $bank : $bank - $north_banks }]
  set x [lindex $strip_x [expr { $column / 2 }] [expr { $column % 2 }]]
  dict set macro_plan VB$bank [list $x [expr { $north ? $y_north : $y_south }] [expr { $column % 2 ? "R0" : "MY" }]]
}

# macros by name
set placed {}
foreach inst $macros {
  set name [$inst getName]
  if { [[$inst getMaster] getName] != "fakeregfile_128x64" } {
    utl::error FLW 2 "unexpected block $name"
  }
  set key [macro_key $name]
  if { $key == "" } {
    utl::error FLW 3 "macro $name matches no bank, line buffer or line store"
  }
  if { ![dict exists $macro_plan $key] || [lsearch $placed $key] >= 0 } {
    utl::error FLW 4 "macro $name ($key) is not in the plan or is duplicated"
  }
  lassign [dict get $macro_plan $key] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lappend placed $key
  set box [$inst getBBox]
  puts [format "macro %-4s %-28s %s at %.3f %.3f" $key $name $orient \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}
if { [llength $placed] != [dict size $macro_plan] } {
  utl::error FLW 5 "found [llength $placed] of [dict size $macro_plan] macros"
}
check_macros

# The clocks enter in the gap between strips nearest the middle of the south edge, where the
# tree's root will sit.
set centre [expr { ($core_x0 + $core_x1) / 2 }]
set nearest inf
foreach {region start end} $bounds {
  set distance [expr { abs(($start + $end) / 2 - $centre) }]
  if { [string match gap* $region] && $distance < $nearest } {
    set clock_gap [list $start $end]
    set nearest $distance
  }
}

# pins
set mid_low [expr { $core_y0 + $macro_height + 4 }]
set mid_high [expr { $core_y1 - $macro_height - 4 }]
set_io_pin_constraint -region left:$mid_low-$mid_high \
  -pin_names [get_ports pi_*]
set_io_pin_constraint -region right:$mid_low-$mid_high \
  -pin_names [concat [get_ports po_*] [get_ports res_*]]
set_io_pin_constraint -region bottom:[expr { [lindex $clock_gap 0] + 1 }]-[expr { [lindex $clock_gap 1] - 1 }] \
  -pin_names [get_ports {clk s_axi_aclk}]
set_io_pin_constraint -region bottom:[expr { $east_start + 0.5 }]-[expr { $x_ss0 - 0.5 }] \
  -pin_names [get_ports -regexp {s_axi_(?!aclk).*}]
set_io_pin_constraint -region bottom:[expr { $x_lb + $macro_width + 1 }]-[expr { [lindex $bounds 2] - 1 }] \
  -pin_names [concat [get_ports scan_*] [get_ports rst_n]]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -min_distance 2 -min_distance_in_tracks

# taps
source $::env(TAPCELL_TCL)

check_constraints

# region bounds stay with the database for the target report
odb::dbStringProperty_create $block floorplan_regions $bounds

# record
set record [open $flow_dir/reports/floorplan.txt w]
puts $record [format "synthesized cell area %.1f um2, macro area %.1f um2, %d vote banks" $cell_area $macro_area $banks]
puts $record [format "core %.3f x %.3f um at (%.3f %.3f), utilization %.1f%%" $core_width $core_height \
  $core_x0 $core_y0 [expr { 100 * ($cell_area + $macro_area) / $core_width / $core_height }]]
puts $record [format "regions sized at density %.3f of their cells" $density]
foreach {region start end} $bounds {
  set area [region_cells $region]
  set free [expr { ($end - $start) * $core_height }]
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$box xMin] >= round($start * $dbu) - 1 && [$box xMax] <= round($end * $dbu) + 1 } {
      set free [expr { $free - $footprint }]
    }
  }
  puts $record [format "%-7s %8.3f to %8.3f um, %7.1f um2 of cells, density %.2f" $region $start $end $area \
    [expr { $area / $free }]]
}
puts $record [format "store channel %.3f um, clock pins %.3f to %.3f um" $store_channel {*}$clock_gap]
close $record
puts [exec cat $flow_dir/reports/floorplan.txt]

write_stage 2_floorplan
