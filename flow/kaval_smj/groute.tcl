set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage clock

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFHQN*}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
# scan_en is constant in both modes at sign-off, so its setup at the functional period binds nothing; hold stays timed
set_false_path -setup -from [get_ports scan_en]

global_route -verbose -congestion_report_file $results_dir/groute_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $corners

# repair on the routes' wires, then route again around the moved cells
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -verbose -congestion_report_file $results_dir/groute_congestion.rpt

estimate_parasitics -global_routing
report_stage_timing $corners
report_checks -path_delay max -format full_clock_expanded -digits 1
save_stage groute
