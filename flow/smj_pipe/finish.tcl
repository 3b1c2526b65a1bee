set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
set ::clock_tree_built 1
open_stage route

# filler in every gap of the rows; decap would have to be placed before routing
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage final
write_verilog $results_dir/final.v
write_scan_chains $results_dir/scan_chains.json 12 clk scan_en scan_in scan_out

# timing on the extracted wires, after the database is written, since extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
report_stage_timing $corners
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
