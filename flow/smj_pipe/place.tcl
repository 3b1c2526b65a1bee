source [file join [file dirname [info script]] setup.tcl]
open_stage pdn

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# target density: the cells' share of the rows left beside the macros, with room for the tree and repair
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set density [expr {min(0.9, $cell_area / $row_area + 0.15)}]
puts [format "rows %.1f um2, cells and taps %.1f um2 (%.1f%%), placement density %.2f" \
  $row_area $cell_area [expr {100 * $cell_area / $row_area}] $density]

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
write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
write_timing_model -library_name ${design}_placed $results_dir/${design}_placed_SS.lib

# congestion estimate from a global route, not kept
global_route -allow_congestion -verbose -congestion_report_file $results_dir/place_congestion.rpt
