source [file join [file dirname [info script]] setup.tcl]
open_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on m1 and m2, m5 and m6 straps over the top's own cells, m7 to m9 over everything
# m5 and m6 at the pipe's pitch of 5.4 um: at 10.8 um the sign-off drop reached 2.4% (limit 0.8%) in the
# channel between the result memories' rows, which no m6 strap crossed, and 1 to 2.25% among the collector's
# cells beside them, where the m1 and m2 rails ran up to 5.4 um to the next m5 strap
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
# m8 and m9 carry power alone, and their pitch follows the current. Each result memory draws 8.1 mW over 16.7 x 84 um
# (8.2 uA/um2 at 0.7 V) and each pipe 257 mW over its 148 um square (16.8 uA/um2). A strap of width w and pitch P
# that collects a current density J along its half pitch drops J P (P/2)^2 / 2 times the sheet resistance over w
# (0.401 ohm a square on m7 to m9). At the first pitch of 43.2 um, the m8 term alone is 21 mV over the memories
# and 42 mV over the pipes; run 8 measured 11.7 mV (1.66%) in the gap between the memory columns, all of the top's
# worst bins. At 10.8 um, the pitch of m7, it is 0.3 mV over the memories and 0.7 mV over the pipes, and m7 adds
# 1.0 and 2.0 mV between the m8 straps: together within the top's 1.3% (9.1 mV) with room for m1 to m6.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut arrays above m6 break the via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Pipes: m7 straps in each pipe's own frame (a macro grid), one pair over each column of the pipe's m6 supply pins,
# so that all four pipes are fed at the same landings; the core grid's m7 stays off the pipes. The pipe columns
# are 159.408 um apart, off the core grid's pitch of 10.8 um, so core straps would land differently on the east
# pipes than on the west pipes. The landings are read from the abstract's VDD pin shapes.
source [file join [file dirname [info script]] .. lib landings.tcl]
set pipe_cell [[ord::get_db] findMaster $pipe_master]
set landing_x {}
foreach mterm [$pipe_cell getMTerms] {
  if {[$mterm getName] ne "VDD"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend landing_x [ord::dbu_to_microns [$box xMin]]
      }
    }
  }
}
set landing_x [lsort -real -unique $landing_x]
if {[llength $landing_x] < 2} {
  error "the pipe's abstract has [llength $landing_x] columns of VDD pins on m6"
}
set pipe_landing_offset [lindex $landing_x 0]
puts [format "pipe landings: %d columns from %.3f um at a pitch of %.1f um" [llength $landing_x] $pipe_landing_offset $landing_pitch]
define_pdn_grid -name pipes -voltage_domains CORE -macro -cells $pipe_master -halo {0 0 0 0} -starts_with POWER
# pdngen's offset places a strap's centre line
add_pdn_stripe -grid pipes -layer $landing_layer -width $landing_width -spacing $landing_spacing -pitch $landing_pitch \
  -offset [expr {$pipe_landing_offset + $landing_width / 2}]
add_pdn_connect -grid pipes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid pipes -layers {M7 M8} -cut_pitch 0.114

# result memories: m5 straps over their m4 rails
define_pdn_grid -name result_memories -voltage_domains CORE -macro -cells $result_master -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid result_memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid result_memories -layers {M4 M5}
add_pdn_connect -grid result_memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
