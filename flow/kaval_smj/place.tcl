source [file join [file dirname [info script]] setup.tcl]
open_stage pdn

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port registers at their pins. Each lane input's first register and each lane output's last register are fenced
# into a strip along the west edge beside their pin group, so that a port path is the pin, its buffer and the
# register. Placed freely, the two registers of the input stage shared the way to the far pipes between them: in
# layout run 9 a valid input of an east pipe ran 400 um to its register (370 ps at the slow corner, the top's
# worst setup), and the hold buffers of the data inputs sat on the same long wires.
set block [ord::get_db_block]
set row_x0 {}
foreach row [$block getRows] {
  set x [[$row getBBox] xMin]
  set row_x0 [expr {$row_x0 eq "" ? $x : min($row_x0, $x)}]
}
set die_middle [expr {[[$block getDieArea] yMax] / 2}]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set fill 0.4
foreach group {north south} {
  set ports {}
  set pin_y {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set bterm [$block findBTerm [get_name $port]]
    if {![regexp {^[ab]_} [get_name $port]]} {
      continue
    }
    set y [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$y yMin] + [$y yMax]) / 2}]
    if {($group eq "north") == ($y > $die_middle)} {
      lappend ports $port
      lappend pin_y $y
    }
  }
  set registers {}
  set inputs [lmap port $ports {if {[get_property $port direction] ne "input"} continue; set port}]
  set outputs [lmap port $ports {if {[get_property $port direction] ne "output"} continue; set port}]
  foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                  [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      dict set registers [$inst getName] $inst
    }
  }
  # rows from the lowest to the highest pin of the group, and a width that holds the scan flops at the fill
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [$row_height getDY]
  set y0 [expr {int(floor(([tcl::mathfunc::min {*}$pin_y] - $row_height) / double($row_height))) * $row_height}]
  set y1 [expr {int(ceil(([tcl::mathfunc::max {*}$pin_y] + $row_height) / double($row_height))) * $row_height}]
  set area [expr {[dict size $registers] * double([$scan_flop getWidth]) * [$scan_flop getHeight] / $fill}]
  set step [ord::microns_to_dbu 0.432]
  set width [expr {max(10 * $step, int(ceil($area / ($y1 - $y0) / $step)) * $step)}]
  set region [odb::dbRegion_create $block port_registers_$group]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $row_x0 $y0 [expr {$row_x0 + $width}] $y1
  dict for {name inst} $registers {
    $region addInst $inst
  }
  puts [format "port registers, %s lanes: %d registers of %d ports in %.3f x %.3f um at the west edge" $group \
    [dict size $registers] [llength $ports] [ord::dbu_to_microns $width] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
}

# Each pipe's counters beside the pipe's status pins. The counters take the status outputs in their first
# registers, count, and hold the snapshot words that the ring node reads (a crossing bounded at 1,000 ps of data
# delay). Placed freely, all four sat by the ring node at the south edge, and pipe 1's status outputs, on the
# pipe's north edge, ran 330 um to their registers: 450 ps of wire at SS and the top's worst setup in release
# 1.0.1 (+6.7 ps). The cells of instance g_counters[i] are fenced in a box outside the pipe's edge, centred on its
# status pins, at the same fill as the port registers.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height getDY]
set counter_height [expr {40 * $row_height}]
set counter_gap [expr {4 * $row_height}]
foreach pipe [lsort [lmap inst [$block getInsts] {if {[[$inst getMaster] getName] ne $pipe_master} continue; set inst}]] {
  set index [regsub {^u_pipe} [$pipe getName] {}]
  set pins_x {}
  set pins_y {}
  foreach term [$pipe getITerms] {
    if {[string match stat_* [[$term getMTerm] getName]]} {
      set box [$term getBBox]
      lappend pins_x [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend pins_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $pins_x]} {
    error "[$pipe getName] has no status pins"
  }
  set cells {}
  set area 0.0
  set prefix "g_counters\\\[$index\\\]."
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend cells $inst
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  if {![llength $cells]} {
    error "no cells of g_counters\[$index\] for [$pipe getName]"
  }
  set pipe_box [$pipe getBBox]
  set pins_middle_y [expr {[tcl::mathop::+ {*}$pins_y] / [llength $pins_y]}]
  if {abs($pins_middle_y - [$pipe_box yMax]) < abs($pins_middle_y - [$pipe_box yMin])} {
    set y0 [expr {int(ceil(double([$pipe_box yMax] + $counter_gap) / $row_height)) * $row_height}]
    set y1 [expr {$y0 + $counter_height}]
  } else {
    set y1 [expr {int(floor(double([$pipe_box yMin] - $counter_gap) / $row_height)) * $row_height}]
    set y0 [expr {$y1 - $counter_height}]
  }
  set step [ord::microns_to_dbu 0.432]
  set width [expr {int(ceil($area / $fill / $counter_height / $step)) * $step}]
  set middle_x [expr {([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2}]
  set x0 [expr {int(round(($middle_x - $width / 2.0) / $step)) * $step}]
  set region [odb::dbRegion_create $block counters_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 [expr {$x0 + $width}] $y1
  foreach inst $cells {
    $region addInst $inst
  }
  puts [format "counters of %s: %d cells in %.3f x %.3f um at (%.3f, %.3f), status pins at x %.3f" [$pipe getName] \
    [llength $cells] [ord::dbu_to_microns $width] [ord::dbu_to_microns $counter_height] [ord::dbu_to_microns $x0] \
    [ord::dbu_to_microns $y0] [ord::dbu_to_microns $middle_x]]
}

# The collector's arbitration between the pipes' result ports: it reads every pipe's res_avail and drives every
# pipe's res_pop, and its registers time against each other within one cycle. The pins lie on the pipes' outer
# edges, north for the north row and south for the south row. Layout run 10 had placed the arbitration in the
# channel between the pipe rows, at the middle of those pins, with 128 ps of setup to spare at SS; placed freely
# beside the new counter fences, it went to the north strip, and pop_q1[3] to pop_q1[2] crossed to the south and
# back (-2.2 ps). Its registers, by their names in the collector, are fenced in that channel at the middle of the
# result pins in x, at the same fill as the port registers. The snapshot's handshake registers join them: its
# acknowledge starts the capture enable of all four counters, which sit at the four pipes' status pins; from the
# south strip the enable took 670 ps of data path at SS to pipe 1's counters (flat setup +18.0 ps), and from the
# middle no counter is further than about 260 um.
set arbitration_names {avail_q reserved pop_q1 pop_q2 pop_q3 pipe_res_pop eligible_after_pop eligible_without_pop
  last_grant room_after_pop room_without_pop}
set handshake_names {acknowledge u_request_sync}
set result_pins_x {}
set south_row_top {}
set north_row_bottom {}
foreach pipe [$block getInsts] {
  if {[[$pipe getMaster] getName] ne $pipe_master} {
    continue
  }
  foreach term [$pipe getITerms] {
    if {[regexp {^res_(avail|pop)} [[$term getMTerm] getName]]} {
      set box [$term getBBox]
      lappend result_pins_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set box [$pipe getBBox]
  if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
    set south_row_top [expr {$south_row_top eq "" ? [$box yMax] : max($south_row_top, [$box yMax])}]
  } else {
    set north_row_bottom [expr {$north_row_bottom eq "" ? [$box yMin] : min($north_row_bottom, [$box yMin])}]
  }
}
if {![llength $result_pins_x] || $south_row_top eq "" || $north_row_bottom eq ""} {
  error "no result pins or no pipe rows for the arbitration's fence"
}
set arbitration {}
set area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([regexp {^u_collector\.([a-z_0-9]+)} $name -> register] && $register in $arbitration_names)
      || ([regexp {^u_snapshot\.([a-z_0-9]+)} $name -> register] && $register in $handshake_names)} {
    lappend arbitration $inst
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
if {![llength $arbitration]} {
  error "no registers of the collector's arbitration or the snapshot's handshake"
}
set y0 [expr {int(ceil(double($south_row_top + $counter_gap) / $row_height)) * $row_height}]
set y1 [expr {int(floor(double($north_row_bottom - $counter_gap) / $row_height)) * $row_height}]
set step [ord::microns_to_dbu 0.432]
set width [expr {int(ceil($area / $fill / ($y1 - $y0) / $step)) * $step}]
set middle_x [expr {[tcl::mathop::+ {*}$result_pins_x] / [llength $result_pins_x]}]
set x0 [expr {int(round(($middle_x - $width / 2.0) / $step)) * $step}]
# the channel's soft blockage keeps other logic out of it, and the placer counts no free area for a fence under
# it (GPL-0303): the blockage is cut around the fence
set x1 [expr {$x0 + $width}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] || [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
    continue
  }
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
  odb::dbBlockage_destroy $blockage
  foreach {cx0 cy0 cx1 cy1} [list $bx0 $by0 $x0 $by1 $x1 $by0 $bx1 $by1 $x0 $by0 $x1 $y0 $x0 $y1 $x1 $by1] {
    if {$cx1 > $cx0 && $cy1 > $cy0} {
      [odb::dbBlockage_create $block $cx0 $cy0 $cx1 $cy1] setSoft
    }
  }
}
set region [odb::dbRegion_create $block arbitration]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
foreach inst $arbitration {
  $region addInst $inst
}
puts [format "arbitration and snapshot handshake: %d registers in %.3f x %.3f um at (%.3f, %.3f), result pins' middle at x %.3f" \
  [llength $arbitration] [ord::dbu_to_microns $width] [ord::dbu_to_microns [expr {$y1 - $y0}]] \
  [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $middle_x]]

# the outline is set by the pipes and the 2:1 ratio, so the top's cells are packed as densely as the pipe's
set density 0.65
global_placement -timing_driven -density $density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
save_stage place

# congestion estimate from a global route, not kept
global_route -allow_congestion -verbose -congestion_report_file $results_dir/place_congestion.rpt
