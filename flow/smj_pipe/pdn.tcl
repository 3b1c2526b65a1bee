source [file join [file dirname [info script]] setup.tcl]
open_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on m1 and m2, straps on m5 and m6; pdngen draws the m6 straps as pins over the whole core, and those pins
# are replaced below by one at each of the top's landings
source [file join [file dirname [info script]] .. lib landings.tcl]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# m6 at 2.7 um: fed only at the top's landings, the m6 straps carry each register file's current (10 mA, most of
# the pipe's) sideways to the m5 straps over it. With m6 at 5.4 um the pipe's ir check read 1.57% on both rails at
# the register files (landings every 10.8 um; the same grid fed along whole straps had read 0.52%); halving the m6
# pitch and the landing pitch halves both the current a strap carries and the way it goes
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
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

# The kit's wide power via fills the whole crossing of an m5 strap with a register file's m4 rail, 96 nm tall,
# and the deck forbids m4 that is an even multiple of its 24 nm minimum tall (M4.W.3). Each such via is replaced
# by one of 72 nm of m4 on the rail's upper part, on the 24 nm grid, with one bar cut 24 nm inside it at each end.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set m5 [$tech findLayer M5]
set rail_via [odb::dbVia_create $block via45_rail_72]
odb::dbBox_create $rail_via $m4 -108 -24 108 48
odb::dbBox_create $rail_via $v4 -108 0 108 24
odb::dbBox_create $rail_via $m5 -108 -12 108 36
set replaced 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {![string match via4_5_216_96_* [$via getName]]} {
        continue
      }
      lassign [$box getViaXY] x y
      odb::dbSBox_create $swire $rail_via $x $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr replaced
    }
  }
}
puts "$replaced register-file rail vias of 96 nm m4 replaced by vias of 72 nm"

# Supply pins: one short m6 shape at each landing of the top's m7 straps on each m6 strap of its net; the rest of
# each strap is wiring. The pipe's own drop analysis is then fed where the top feeds the pipe, and the top's puts
# the pipe's current at every landing.
set m6 [$tech findLayer M6]
set straps {}
set strap_x0 {}
set strap_x1 {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box getDX] <= [$box getDY]} {
        continue
      }
      lappend straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set strap_x0 [expr {$strap_x0 eq "" ? [$box xMin] : min($strap_x0, [$box xMin])}]
      set strap_x1 [expr {$strap_x1 eq "" ? [$box xMax] : max($strap_x1, [$box xMax])}]
    }
  }
}
set spans [landing_spans [ord::dbu_to_microns $strap_x0] [ord::dbu_to_microns $strap_x1]]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    error "pdngen drew no $net_name pins"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set pins 0
  foreach strap $straps {
    lassign $strap strap_net x0 y0 x1 y1
    if {$strap_net ne $net_name} {
      continue
    }
    foreach span $spans {
      lassign $span span_net span_x0 span_x1
      set left [ord::microns_to_dbu $span_x0]
      set right [ord::microns_to_dbu $span_x1]
      if {$span_net ne $net_name} {
        continue
      }
      if {$left < $x0 || $right > $x1} {
        error "landing at $span_x0 um lies off the $net_name strap at y [ord::dbu_to_microns $y0] um"
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m6 $left $y0 $right $y1
      $bpin setPlacementStatus FIRM
      incr pins
    }
  }
  puts [format "%s: %d pin shapes of m6 at the landings, x from %.3f um at a pitch of %.1f um, on %d straps" \
    $net_name $pins [lindex $spans [expr {$net_name eq "VDD" ? 0 : 1}] 1] $landing_pitch \
    [llength [lsearch -all -index 0 $straps $net_name]]]
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
