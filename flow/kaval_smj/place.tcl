source [file join [file dirname [info script]] setup.tcl]
open_stage pdn

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal $signal_layers -clock $clock_layers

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
