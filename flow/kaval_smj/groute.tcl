set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib trunk.tcl]
set ::clock_tree_built 1
open_stage clock

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFHQN*}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
drop_scan_enable_setup

global_route -verbose -congestion_report_file $results_dir/groute_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $corners

# a buffer just outside a block's output pin, toward the pin's loads, which then drives them all
proc buffer_block_output {term master name} {
  set block [ord::get_db_block]
  set net [$term getNet]
  set inst [$term getInst]
  set box [$inst getBBox]
  lassign [term_point $term] x y
  set load_x 0.0
  set load_y 0.0
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $term} {
      lappend loads $load
      lassign [term_point $load] load_point_x load_point_y
      set load_x [expr {$load_x + $load_point_x}]
      set load_y [expr {$load_y + $load_point_y}]
    }
  }
  set load_x [expr {$load_x / [llength $loads]}]
  set load_y [expr {$load_y / [llength $loads]}]
  # off the block edge that holds the pin, moved along it toward the loads
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  set edge [lindex [lsort -real -index 0 [list [list [expr {$x - $left}] west] [list [expr {$right - $x}] east] \
    [list [expr {$y - $bottom}] south] [list [expr {$top - $y}] north]]] 0 1]
  set step 2.0
  switch $edge {
    west {set x [expr {$left - $step}]; set y [expr {$y + max(-$step, min($step, $load_y - $y))}]}
    east {set x [expr {$right + $step}]; set y [expr {$y + max(-$step, min($step, $load_y - $y))}]}
    south {set y [expr {$bottom - $step}]; set x [expr {$x + max(-$step, min($step, $load_x - $x))}]}
    north {set y [expr {$top + $step}]; set x [expr {$x + max(-$step, min($step, $load_x - $x))}]}
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  lassign [buffer_pins $buffer] input output
  set outer [odb::dbNet_create $block $name]
  foreach load $loads {
    $load disconnect
    $load connect $outer
  }
  $input connect $net
  $output connect $outer
  return $buffer
}

# the pipes' outputs are weak, and their views count the inner wire as the pin's load (23 fF on stat_refill_max);
# routed round the pipes, their nets ran up to 62 ps over the 320 ps limit at sign-off, 35 ps apart from the global
# route's estimate either way. every pipe output over 80% of the limit on the global routes gets a buffer at the pin
set slew_limit 320.0
set output_slew_target [expr {0.8 * $slew_limit}]
set pipe_output_buffer BUFx4_ASAP7_75t_R
set pipe_output_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $pipe_master} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $output_slew_target} {
      set name [regsub -all {\W} [$inst getName]_[[$term getMTerm] getName] _]
      puts [format "pipe output %s: %.1f ps, buffered" [get_full_name $pin] $slew]
      lappend pipe_output_buffers [buffer_block_output $term $pipe_output_buffer pipe_output_$name]
    }
  }
}
puts "[llength $pipe_output_buffers] pipe outputs over [format %.0f $output_slew_target] ps got a buffer"
detailed_placement
# the timing repair below would otherwise size, move or remove them and lengthen the pins' nets again
foreach buffer $pipe_output_buffers {
  $buffer setPlacementStatus FIRM
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[[lindex [buffer_pins $buffer] 0] getNet] getName]]
}
global_route -verbose -congestion_report_file $results_dir/groute_congestion.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -digits 1

# repair on the routes' wires, then route again around the moved cells
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -verbose -congestion_report_file $results_dir/groute_congestion.rpt

estimate_parasitics -global_routing
report_stage_timing $corners
report_check_types -max_slew -max_capacitance -violators -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
save_stage groute
