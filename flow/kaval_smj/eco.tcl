# ECO on the routed top: hold margin on the paths from the input ports, on the extracted wires
set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib trunk.tcl]
source [file join [file dirname [info script]] .. lib reroute.tcl]
set ::clock_tree_built 1
open_stage route

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFHQN*}
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/eco_input.spef
read_spef $results_dir/eco_input.spef
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]

# The input ports' budgets count from the mean clock arrival of the registers that a session times. At the top
# those are the top's own registers; in the flat timing of the whole hierarchy the pipes' registers join them and
# move the mean earlier, by about 13 ps at FF on run 6, where the repair after the tree had left the ports' paths
# 1.4 ps of hold. Each port path under the target at FF gets a delay buffer in front of its register, until none
# is under it or two rounds have passed; a buffer goes in only where the path's setup slack at SS keeps twice
# the target after it. A third round put its buffers in series with the second's, among the port registers' rows
# that the first two had filled, and the router could not reach ten of their pins (DRT-9910, opens at M1).
set port_hold_target 25.0
set delay_buffer BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set inserted 0
for {set round 1} {$round <= 2} {incr round} {
  set short {}
  foreach end [find_timing_paths -path_delay min -from [all_inputs] -scene FF -group_path_count 10000 \
                 -endpoint_path_count 1 -slack_max $port_hold_target] {
    lappend short [get_property $end endpoint] [get_property $end slack]
  }
  puts "round $round: [expr {[llength $short] / 2}] port paths under $port_hold_target ps of hold at FF"
  set changed 0
  set buffers {}
  foreach {pin slack} $short {
    set setup [get_property $pin slack_max]
    if {$setup < 2 * $port_hold_target} {
      puts [format "  %s: hold %.1f ps, setup %.1f ps at SS leaves no room" [get_full_name $pin] $slack $setup]
      continue
    }
    set full [get_full_name $pin]
    set split [string last / $full]
    set inst [$block findInst [string range $full 0 [expr {$split - 1}]]]
    set term [$inst findITerm [string range $full [expr {$split + 1}] end]]
    # halfway from the net's driver, so that the buffer does not crowd the register's pins
    set driver ""
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    lassign [term_point $term] load_x load_y
    set point [list $load_x $load_y]
    if {$driver ne ""} {
      lassign [term_point $driver] driver_x driver_y
      set point [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]
    }
    set name [regsub -all {\W} "port_hold_${round}_$full" _]
    lappend buffers [insert_before $term $delay_buffer $name $point]
    incr changed
  }
  if {!$changed} {
    break
  }
  incr inserted $changed

  # each round is legalized, routed and extracted again, since estimates of the wires move the clock too
  place_inserted_cells $buffers
  global_route -congestion_report_file $results_dir/eco_congestion.rpt
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -output_drc $results_dir/eco_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/eco.spef
  read_spef $results_dir/eco.spef
}
puts "$inserted delay buffers on the input ports' paths"

# markers that the router leaves: the wires of the nets it names are taken up and routed again
puts "[reroute_marked_nets $results_dir/eco_drc.rpt 3] markers left after the clean-up"
if {$inserted > 0} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/eco.spef
  read_spef $results_dir/eco.spef
}

set left [find_timing_paths -path_delay min -from [all_inputs] -scene FF -group_path_count 10000 \
            -endpoint_path_count 1 -slack_max $port_hold_target]
puts "after the ECO: [llength $left] port paths under $port_hold_target ps of hold at FF"
report_checks -path_delay min -from [all_inputs] -format full_clock_expanded -digits 1
report_stage_timing $corners
save_stage eco
