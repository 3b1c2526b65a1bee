set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
open_stage scan

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFHQN*}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# the gate at the root, buffers of the x12 class in the fastest threshold voltage
set clock_gate u_clock_gate.u_icg
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_skew_limit 30

# the clock gate sits at the clock pin, in the middle of the south edge
set gate [$block findInst $clock_gate]
set clock_pin [[$block findBTerm clk] getBBox]
set gate_x [expr {[ord::dbu_to_microns [$clock_pin xMin]] - [ord::dbu_to_microns [[$gate getMaster] getWidth]] / 2}]
set gate_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 2 * 0.27}]
place_inst -name $clock_gate -location [list $gate_x $gate_y] -status PLACED
detailed_placement

# clock wires on m5, whose resistance is well below the platform's clock estimate
set_wire_rc -clock -layer M5

# the register files join the register tree after it is built, so that no separate macro tree clocks them early
set detached [detach_macro_clock_pins $queue_master {rclk wclk}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew $clock_skew_limit
hang_on_clock_tree $detached "" 1
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup, then hold at both corners with a margin for the flat timing of the top
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $corners
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
save_stage clock
