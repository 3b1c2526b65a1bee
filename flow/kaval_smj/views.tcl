# hand-off views of the top: one session a corner, so that each Liberty view carries only its own corner's delays
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
source [file join [file dirname [info script]] setup.tcl]
read_db $results_dir/final.odb
source $platform_dir/setRC.tcl

# parasitics of this corner's session
extract_wires $results_dir/${design}_$view_corner.spef

# constraints of the functional mode (scan_en held low) without the driving cell, which would count the slow
# library's buffer into every arc
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$view_corner $results_dir/${design}_$view_corner.lib

if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/${design}.lef
}
