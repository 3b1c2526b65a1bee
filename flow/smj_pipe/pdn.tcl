source [file join [file dirname [info script]] setup.tcl]
open_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on m1 and m2, straps on m5 and m6, pins on m6 for the top
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# m5 straps over each register file join its m4 rails; the halo on the pin side keeps core straps out of the
# pin channel, and 0.2 on the other sides stays under half of the 0.4 um gap between abutting columns, where
# a halo of 1.0 took the first ground strap off the neighbour
# width 0.216: the kit's wide power vias then apply, two bar cuts into each m4 rail and four into each m6 strap
# pitch 2.016: three straps a net over the 6.08 um width; offset 0.88: the middle pair on the register file's centre
foreach orientation {R0 MY} halo {{3.1 0.2 0.2 0.2} {0.2 0.2 3.1 0.2}} {
  define_pdn_grid -name queue_macros_$orientation -voltage_domains CORE -macro -cells $queue_master \
    -orient $orientation -halo $halo
  add_pdn_stripe -grid queue_macros_$orientation -layer M5 -width 0.216 -spacing 0.072 -pitch 2.016 -offset 0.88
  add_pdn_connect -grid queue_macros_$orientation -layers {M4 M5}
  add_pdn_connect -grid queue_macros_$orientation -layers {M5 M6}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
