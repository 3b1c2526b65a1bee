source [file join [file dirname [info script]] setup.tcl]
open_stage groute

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $results_dir/route_congestion.rpt

# wires on m2 to m6, reaching the m1 pins from above: a short m1 wire on a pin breaks V0.M1.AUX.3 over
# the cell's own via; a second call goes on from the first one's wires and opens the knots that it
# leaves where buses cross the register files under the m6 straps
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $results_dir/route_drc.rpt -verbose 1
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $results_dir/route_drc.rpt -verbose 1
save_stage route
