set flow_dir $::env(FLOW_DIR)
set reports $flow_dir/reports
set final $flow_dir/$::env(FINAL_STAGE)
file mkdir $reports
set_thread_count $::env(NUM_CORES)

read_db $flow_dir/$::env(FINAL_START).odb
set block [ord::get_db_block]

# fill
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $::env(FINAL_FILL_CELLS)
check_placement -verbose

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr loose
    }
  }
}
if { $loose } {
  utl::error FLW 40 "$loose supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

write_db $final.odb
write_def $final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL} } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final.v

# GDS
# The technology file is copied with its LEF paths taken from the DEF's folder, since
# KLayout reads them from there and drops the vias of a LEF it cannot find. Placement
# blockages and regions are left out of the stream, as neither has a layer in the map.
set lyt [open $::env(KLAYOUT_TECH_FILE)]
set tech [read $lyt]
close $lyt
set lef_entries ""
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  set relative [exec realpath --relative-to=[file normalize $flow_dir] [file normalize $lef]]
  append lef_entries "<lef-files>$relative</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $tech $lef_entries tech
foreach option {produce-placement-blockages produce-regions} {
  if { ![regsub "<$option>true</$option>" $tech "<$option>false</$option>" tech] } {
    utl::error FLW 41 "$option not found in $::env(KLAYOUT_TECH_FILE)"
  }
}
set lyt [open $final.lyt w]
puts -nonewline $lyt $tech
close $lyt

file delete $final.gds
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$final.def \
  -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd out_file=$final.gds \
  -rd tech_file=$final.lyt -rd layer_map= -r $::env(UTILS_DIR)/def2stream.py \
  >@ stdout 2>@ stderr

set out [open $reports/$::env(FINAL_STAGE).txt w]
puts $out "[llength [$block getInsts]] instances with fill"
close $out
