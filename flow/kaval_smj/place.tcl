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
