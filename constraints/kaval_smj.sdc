source /opt/signoff/sdc.tcl

# the layout flow runs without a mode and times the functional clocks with scan_en free
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}

# clk and ring_clk
if {$sdc_mode eq "shift"} {
  set clk_period 10000
  set ring_clk_period 10000
} else {
  set clk_period 909
  set ring_clk_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# scan mode
# functional mode: the scan enable is held low outside test. In the shift mode
# scan_en is an ordinary input: it rises before the first shift and falls before
# the capture, so its paths to every scan flop and to the clock gates' test
# enables are timed against its port budget below, at the shift period
if {[info exists ::env(SIGNOFF_MODE)] && $sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# input lanes a and b
set core [at_mean_arrival clk]
set lane_inputs [get_ports {a_valid* a_last* a_cnt* a_data* b_valid* b_last* b_cnt* b_data*}]
set lane_outputs [get_ports {a_credit* a_ready* b_credit* b_ready*}]
set_input_delay {*}$core -max 410 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 410 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# result stream
set_input_delay {*}$core -max 365 [get_ports res_tready]
set_input_delay {*}$core -min 0 [get_ports res_tready]
set result_outputs [get_ports {res_tdata* res_tvalid res_tkeep* res_tlast res_tuser*}]
set_output_delay {*}$core -max 365 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# register ring
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 2500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan ports
# chains 0 to 55 shift on clk and chain 56 on ring_clk; each side of a scan
# port gets 40% of its clock's period, as the pipes' ports do
set core_scan_budget [expr {round(0.4 * $clk_period)}]
set ring_scan_budget [expr {round(0.4 * $ring_clk_period)}]
set core_scan_input_names {scan_en}
set core_scan_output_names {}
for {set chain 0} {$chain < 56} {incr chain} {
  lappend core_scan_input_names "scan_in\[$chain\]"
  lappend core_scan_output_names "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_input_names]
set core_scan_outputs [get_ports $core_scan_output_names]
set_input_delay {*}$core -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max $ring_scan_budget [get_ports {scan_in[56]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[56]}]
set_output_delay {*}$ring -max $ring_scan_budget [get_ports {scan_out[56]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[56]}]

# asynchronous resets
# rst_n and ring_rst_n are asynchronous and reach only the reset synchronizers,
# whose release is synchronous: bound the assertion path and drop its hold check
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n ring_rst_n}]
# no hold relation exists between an asynchronous reset pin and either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring and core crossings
if {$sdc_mode eq "shift"} {
  # in the shift mode the tester drives clk and ring_clk in phase at the shift
  # period, so the two clocks are timed together: scan_en, one input, reaches
  # the flops of both within its budget, and every chain stays in one clock.
  # The synchronizers' first flops are scan flops that take their scan input
  # while scan_en is high, so the functional paths from the ring node into the
  # core carry no data then, and the ring clock's tree is not balanced against
  # the core's: their hold check is dropped
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
} else {
  # the enables, the snapshot request and acknowledge pass through two-flop
  # synchronizers and the snapshot words are read only behind the synchronized
  # acknowledge, so the two clocks have no timed relation; bound the wire and
  # logic delay of each crossing to keep the synchronizer inputs near their source
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
  # the same bound for the acknowledge, the core-in-reset status and the snapshot words
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
  # the clocks are asynchronous, so a hold check between them has no meaning
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  # the same in the other direction
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the result memory has a single typical timing view, so it takes a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
