set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib chains.tcl]
set ::clock_tree_built 1
open_stage eco

# the gate netlist without the filler, which would make it six million instances longer
write_verilog $results_dir/final.v

# the rows' gaps take the widest cells first: decap cells of 22, 14, 10, 6 and 4 sites, then filler of 2 sites
# and of 1 site for what is left (with filler of 1 and 2 sites alone the top's rows took 6.1 million cells).
# Signal wires start on m2 and reach the m1 pins from above, so the decap cells' own m1 meets no routed wire.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage final

# every chain end to end, the pipes' chains through the pipe's own chain file
set clock_of_chain [dict create 56 ring_clk]
for {set chain 0} {$chain < 56} {incr chain} {
  dict set clock_of_chain $chain clk
}
write_chain_description $results_dir/scan_chains.json 57 $clock_of_chain scan_en scan_in scan_out \
  [file join [file dirname $::env(PIPE_ABSTRACT)] scan_chains.json]

# timing on the extracted wires, after the database is written, since extraction drops the router's patches
extract_wires $results_dir/final.spef
set_propagated_clock [all_clocks]
report_stage_timing $corners
report_check_types -max_slew -max_capacitance -violators -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
