source [file dirname [info script]]/common.tcl
open_stage $flow_dir/2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr { double([$core dy]) / $dbu }]
set macro_height [expr { double([[[ord::get_db] findMaster fakeregfile_128x64] getHeight]) / $dbu }]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
if { [info exists ::env(PDN_M5_CLEAR_HALOS)] && $::env(PDN_M5_CLEAR_HALOS) } {
  # pdngen drops the strap of a pair that reaches into a macro's halo and keeps its partner,
  # which leaves that side of a channel unfed: such a pair moves clear of the halo instead.
  # A pair over a macro within PDN_M5_EDGE_REACH of its edge is cut in the macro rows and
  # leaves the cells at that edge (the macro's clock buffer among them) a pitch from the next
  # strap, so it moves clear of that edge as well.
  set m5_width $::env(PDN_M5_WIDTH)
  set m5_pair [expr { 2 * $m5_width + 0.216 }]
  set halo 1.0
  set clearance 1.2
  set reach [expr { [info exists ::env(PDN_M5_EDGE_REACH)] ? $::env(PDN_M5_EDGE_REACH) : 0.0 }]
  set core_x0 [expr { double([$core xMin]) / $dbu }]
  set core_x1 [expr { double([$core xMax]) / $dbu }]
  for { set centre [expr { $core_x0 + 2.0 }] } { $centre < $core_x1 } { set centre [expr { $centre + $::env(PDN_M5_PITCH) }] } {
    set low [expr { $centre - $m5_width / 2 }]
    set high [expr { $low + $m5_pair }]
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      set box [$inst getBBox]
      set macro_low [expr { double([$box xMin]) / $dbu }]
      set macro_high [expr { double([$box xMax]) / $dbu }]
      set over [expr { $low >= $macro_low && $high <= $macro_high }]
      set inside [expr { $over && min($low - $macro_low, $macro_high - $high) >= $reach }]
      set clear [expr { $high <= $macro_low - $halo - $clearance || $low >= $macro_high + $halo + $clearance }]
      if { $inside || $clear } {
        continue
      }
      if { $low + $high < $macro_low + $macro_high } {
        set shift [expr { $macro_low - $halo - $clearance - $high }]
      } else {
        set shift [expr { $macro_high + $halo + $clearance - $low }]
      }

      # whole steps of 0.144 um, the common pitch of the M3 to M5 tracks, keep the pair's vias
      # where the lattice has them, which the router reaches
      set steps [expr { $shift < 0 ? floor($shift / 0.144) : ceil($shift / 0.144) }]
      set moved [expr { $low + $steps * 0.144 }]
      if { $moved < $core_x0 || $moved + $m5_pair > $core_x1 } {
        break
      }
      set low $moved
      utl::info FLW 9 [format "M5 pair at %.3f um moved to %.3f um, clear of [$inst getName]" \
        [expr { $centre - $m5_width / 2 }] $low]
      break
    }

    # pdngen takes a pair whose offset and width pass the core's width as not fitting
    set offset [expr { $low + $m5_width / 2 - $core_x0 }]
    while { $offset + $m5_pair > $core_x1 - $core_x0 } {
      set offset [expr { $offset - 0.144 }]
    }
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.216 -pitch $::env(PDN_M5_PITCH) \
      -offset $offset -number_of_straps 1
  }
} else {
  add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.216 \
    -pitch $::env(PDN_M5_PITCH) -offset 2.0
}

# M6 is dense over the two macro rows and sparse over the middle band, which carries the
# pixel and vote buses west to east.
set band_pitch $::env(PDN_M6_BAND_PITCH)
set band_straps [expr { int(($macro_height - 1.0) / $band_pitch) + 1 }]
set band_offset [expr { $core_height - $macro_height + 0.5 }]
set middle_pitch $::env(PDN_M6_MIDDLE_PITCH)
set middle_low [expr { $macro_height + $middle_pitch / 2 }]
set middle_straps [expr { int(($band_offset - $middle_low - 1.0) / $middle_pitch) + 1 }]
foreach {offset count pitch} [list 0.5 $band_straps $band_pitch \
    $band_offset $band_straps $band_pitch $middle_low $middle_straps $middle_pitch] {
  add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.192 -pitch $pitch \
    -offset $offset -number_of_straps $count
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 \
  -pitch $::env(PDN_M7_PITCH) -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart, against 45 nm in the kit's rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# macro grid, from the M4 pins of every fakeregfile up to the M6 band
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macro -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.6 \
  -pitch 2.7 -offset 0.6
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

check_supply

write_stage 2_pdn
