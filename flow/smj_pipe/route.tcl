source [file join [file dirname [info script]] setup.tcl]
open_stage groute

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $results_dir/route_congestion.rpt

# pins on m1, wires up to m6; a second call goes on from the first one's wires and opens the knots
# that it leaves where buses cross the register files under the m6 straps
detailed_route -bottom_routing_layer M1 -top_routing_layer M6 -output_drc $results_dir/route_drc.rpt -verbose 1
detailed_route -bottom_routing_layer M1 -top_routing_layer M6 -output_drc $results_dir/route_drc.rpt -verbose 1
save_stage route
