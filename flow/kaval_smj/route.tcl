set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib trunk.tcl]
source [file join [file dirname [info script]] .. lib reroute.tcl]
set ::clock_tree_built 1
open_stage groute

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $results_dir/route_congestion.rpt

# wires on m2 to m7, as in the pipe: the sign-off deck found a wire that the router had dropped on m1 over a
# cell's own v0 (V0.M1.AUX.3); m8 and m9 carry power only
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -output_drc $results_dir/route_drc.rpt -verbose 1

# the global route's estimate missed nets in the narrow channel south of the pipes by up to four times
# (103 ps estimated, 409 ps extracted, over 120 um): on the extracted wires, every load over 90% of
# the 320 ps slew limit gets a buffer halfway from its driver, and the changed nets are routed again
extract_wires $results_dir/route.spef
set_propagated_clock [all_clocks]
drop_scan_enable_setup
set slew_limit 320.0
set load_slew_target [expr {0.9 * $slew_limit}]
set repeater BUFx4_ASAP7_75t_R
set block [ord::get_db_block]
set repeated 0
set repeaters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $load_slew_target} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [term_point $driver] driver_x driver_y
    lassign [term_point $term] load_x load_y
    set name [regsub -all {\W} [$inst getName]_[[$term getMTerm] getName] _]
    puts [format "load %s: %.1f ps, repeater halfway from %s" [get_full_name $pin] $slew [[$driver getInst] getName]]
    lappend repeaters [insert_before $term $repeater long_net_$name [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]]
    incr repeated
  }
}
puts "$repeated loads over [format %.0f $load_slew_target] ps got a repeater"
if {$repeated > 0} {
  place_inserted_cells $repeaters
  global_route -congestion_report_file $results_dir/route_congestion.rpt
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -output_drc $results_dir/route_drc.rpt -verbose 1
  puts "[reroute_marked_nets $results_dir/route_drc.rpt 2] markers left after the clean-up"
}
save_stage route
