source /opt/signoff/sdc.tcl

# the layout flow runs without a mode and times the functional clock with scan_en free
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}

# clk
if {$sdc_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 909
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# port budgets
# every port is registered at its pin on both sides of the boundary, so a
# boundary path is the top's register, its channel wiring and this pin
# register: the top gets 40% of the period on each side (364 ps of 909),
# leaving the pipe 909 - 27 - 364 = 518 ps from pin to register, until the
# top's placement gives the channel lengths
set port_budget [expr {round(0.4 * $clk_period)}]
set outside [at_mean_arrival clk]
set data_inputs [get_ports {rst en a_valid a_last a_cnt* a_data* b_valid b_last b_cnt* b_data* res_pop}]
set data_outputs [get_ports {a_credit b_credit res_avail* res_valid* res_data* res_end* stat_*}]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $port_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register file has a single typical timing view, so it takes a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
