source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib ports.tcl]
open_stage place

# one chain a pipe chain of the top, about 1,200 flops each at most
set scan_chain_count 12
set scan_chain_limit 1200

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFHQN*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops, spread again around their wider outlines
set flops [replace_with_scan_flops]
puts "scan flops: [llength $flops]"
global_placement -incremental -timing_driven -density [placement_density 0.12]

# twelve chains stitched by location
set chains [stitch_scan_chains $flops $scan_chain_count 4 scan_en scan_in scan_out]
foreach chain $chains {
  if {[llength $chain] > $scan_chain_limit} {
    error "a chain of [llength $chain] flops is over $scan_chain_limit"
  }
}

# ports that meet logic, the chain outputs among them, get a buffer (the same procedure as at the top);
# then the scan enable tree and chain wires
buffer_ports_at_blocks BUFx4_ASAP7_75t_R
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

set enable_loads [llength [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms]]
puts "scan_en port drives $enable_loads pins"
write_scan_chains $results_dir/scan_chains.json $scan_chain_count clk scan_en scan_in scan_out

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage scan
