set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
source [file join [file dirname [info script]] setup.tcl]
read_db $results_dir/final.odb
source $platform_dir/setRC.tcl

# parasitics of this corner's session
extract_wires $results_dir/${design}_$view_corner.spef

# constraints without the driving cell, which would count the slow library's buffer into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$view_corner $results_dir/${design}_$view_corner.lib

if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/${design}_routed.lef
}

# Insertion from the clock pin to the sinks as the top drives the pin, for the top's balance, at this corner: the
# view's clock paths assume an ideal driver at the pin and read 17 to 25 ps short of the flat timing of the whole
# hierarchy (layout run 8), where the top's BUFx12f tap drives the pin's inner wire. The file gives the first and
# last sink (registers and register files) and the mean over the registers alone, each midway between early and
# late as the port budgets count it, and the number of registers.
set tap_buffer BUFx12f_ASAP7_75t_SL
set_driving_cell -lib_cell $tap_buffer -pin Y [get_ports clk]
proc midway_arrival {object} {
  expr {([get_property $object arrival_min_rise] + [get_property $object arrival_max_rise]) / 2}
}
set pin_arrival [midway_arrival [get_ports clk]]
set arrivals {}
set register_arrivals {}
foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
  set drives_clock 0
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    continue
  }
  set arrival [expr {[midway_arrival $pin] - $pin_arrival}]
  lappend arrivals $arrival
  if {![get_property [$pin instance] is_macro]} {
    lappend register_arrivals $arrival
  }
}
if {![llength $register_arrivals]} {
  error "no clock sinks found for the insertion"
}
set first [tcl::mathfunc::min {*}$arrivals]
set last [tcl::mathfunc::max {*}$arrivals]
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "insertion at %s with a %s at the clock pin: %.2f to %.2f ps over %d sinks, %.2f ps mean over %d registers" \
  $view_corner $tap_buffer $first $last [llength $arrivals] $register_mean [llength $register_arrivals]]
set stream [open $results_dir/${design}_clock_insertion_$view_corner.txt w]
puts $stream [format "%.2f %.2f %.2f %d" $first $last $register_mean [llength $register_arrivals]]
close $stream
