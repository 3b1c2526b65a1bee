set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. lib chains.tcl]
source [file join [file dirname [info script]] .. lib trunk.tcl]
open_stage scan

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFHQN*}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx12f_ASAP7_75t_SL
set delay_buffer BUFx4_ASAP7_75t_R

# clock wires on m5, whose resistance is well below the platform's clock estimate
set_wire_rc -clock -layer M5

# the result memories join the register tree once it is built, so that no separate macro tree clocks them early
set detached [detach_macro_clock_pins $result_master {clk}]

# the four pipe clock pins face the middle channel; the trunk runs along it from the clk pin to their centre
set clock_net [[$block findBTerm clk] getNet]
set pipe_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $pipe_master} {
    lappend pipe_pins [$inst findITerm clk]
  }
}
set centre_x 0.0
set centre_y 0.0
foreach term $pipe_pins {
  lassign [term_point $term] x y
  set centre_x [expr {$centre_x + $x / 4}]
  set centre_y [expr {$centre_y + $y / 4}]
}
set trunk_stage 80.0
set trunk_end [buffer_line $clock_net clock_trunk $trunk_buffer [port_point [$block findBTerm clk]] [list $centre_x $centre_y] $trunk_stage]

# at the centre the trunk splits: a symmetric branch to the west and east pairs of pipe pins, and the
# root of the register tree, which is as far from the input stage in the west as from the result buffer in the east
set split [clock_tap $trunk_end clock_pipes $tap_buffer [list $centre_x $centre_y] {}]
foreach side {west east} {
  set terms {}
  set tap_x 0.0
  foreach term $pipe_pins {
    lassign [term_point $term] x y
    if {($side eq "west") == ($x < $centre_x)} {
      lappend terms $term
      set tap_x [expr {$tap_x + $x / 2}]
    }
  }
  clock_tap $split clock_pipes_$side $tap_buffer [list $tap_x $centre_y] $terms
}
set registers [clock_tap $trunk_end clock_registers $trunk_buffer [list $centre_x $centre_y] {}]
foreach term [$clock_net getITerms] {
  set master [[$term getInst] getMaster]
  if {![string match clock_trunk_* [[$term getInst] getName]]} {
    $term disconnect
    $term connect $registers
  }
}
detailed_placement

# register trees of clk below the centre and of ring_clk from its own pin
set ring_net [[$block findBTerm ring_clk] getNet]
clock_tree_synthesis -clk_nets [list [$registers getName] [$ring_net getName]] -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers end] -max_skew 30
hang_on_clock_tree $detached clk 1
detailed_placement

# a clock with ten registers or fewer can be left without a tree: every clock port must drive a buffer
foreach port {clk ring_clk} {
  set loads [lmap term [[[$block findBTerm $port] getNet] getITerms] {[[$term getInst] getMaster] getName}]
  if {[llength $loads] != 1 || ![string match BUF* [lindex $loads 0]]} {
    error "$port drives [llength $loads] pins ($loads), not one clock buffer"
  }
}

# Balance the top's registers against the pipes' registers. The block's port budgets count from the mean clock
# arrival of all its registers, of which the pipes hold six in seven, so the top's registers, the port registers
# among them, are brought to the pipes' mean: a pipe register's flat arrival is the arrival at its pipe's clock pin
# plus the pipe's mean register insertion, which the pipe's view session measures with the top's tap buffer at
# its pin. Memories are no registers and are left out of both means, as the budgets leave them out.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
drop_scan_enable_setup
estimate_parasitics -placement
set pipe_insertion [read_pipe_insertion $pipe_views SS]
puts [format "pipe insertion at SS with the tap buffer at its pin: %.1f to %.1f ps, register mean %.1f ps over %d registers" \
  {*}$pipe_insertion]
set pipe_clock_pins [lmap term $pipe_pins {get_pins [[$term getInst] getName]/clk}]
set sinks [clock_sinks_of clk]
set registers_only [register_sinks $sinks]
set root_input [lindex [buffer_pins [$block findInst clock_registers_buffer]] 0]
set split_input [lindex [buffer_pins [$block findInst clock_pipes_buffer]] 0]
set first_sign 0
for {set step 0} {$step < 40} {incr step} {
  set pin_mean [mean_scene_arrival $pipe_clock_pins SS]
  set pipe_flat [expr {$pin_mean + [lindex $pipe_insertion 2]}]
  set top_mean [mean_scene_arrival $registers_only SS]
  puts [format "balance %d at SS: pipe pins %.1f ps, pipe registers %.1f ps flat, top registers %.1f ps" \
    $step $pin_mean $pipe_flat $top_mean]
  # a delay buffer goes before the root of the earlier side, until the gap is within half a buffer or changes sign
  set gap [expr {$pipe_flat - $top_mean}]
  set sign [expr {$gap > 0 ? 1 : -1}]
  if {abs($gap) < 15 || ($first_sign != 0 && $sign != $first_sign)} {
    break
  }
  set first_sign $sign
  if {$gap > 0} {
    insert_before $root_input $delay_buffer clock_balance_$step [list $centre_x $centre_y]
  } else {
    insert_before $split_input $delay_buffer clock_balance_$step [list $centre_x $centre_y]
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
lassign [clock_arrival_range $sinks] top_first top_last
lassign [clock_arrival_range $pipe_clock_pins] pin_first pin_last
puts [format "insertion at the slow corner: top registers and memories %.1f to %.1f ps, pipe clock pins %.1f to %.1f ps, pipe sinks %.1f to %.1f ps flat" \
  $top_first $top_last $pin_first $pin_last [expr {$pin_first + [lindex $pipe_insertion 0]}] [expr {$pin_last + [lindex $pipe_insertion 1]}]]
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup, then hold at both corners
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $corners
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
save_stage clock
