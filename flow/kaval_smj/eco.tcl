# ECO on the routed top: hold margin on the paths from the input ports, on the extracted wires
set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib trunk.tcl]
source [file join [file dirname [info script]] .. lib reroute.tcl]
source [file join [file dirname [info script]] .. lib chains.tcl]
set ::clock_tree_built 1
open_stage route

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFHQN*}
set_routing_layers -signal $signal_layers -clock $clock_layers
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read
# (at_mean_arrival). Read before any parasitics, as open_stage does, it picked a register whose arrival on the
# extracted wires lay 15 ps from the mean at FF (layout run 11d), and the ECO's port hold came out that much short
# of the same check in a session that reads the SDC after the parasitics. The SDC is read again after each
# extraction here, as the sign-off sessions read it.
proc constrain_on_wires {} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  drop_scan_enable_setup
}
extract_wires $results_dir/eco_input.spef
constrain_on_wires

# Clock balance on the extracted wires. The clock stage balances the top's registers against the pipes' on
# placement estimates, which put the register tree 67 ps and the pipes' clock pins 51 ps later than the extraction
# of layout run 8. Here the two sides are set on the extracted wires at SS and FF. Each step tries a buffer before
# the root of either side, from a BUFx2 of each threshold voltage (about 20 to 30 ps at SS) down to the larger
# SLVT buffers, whose delay into the root's large input is smaller, and keeps the one that leaves the least flat
# skew at the worse of the two corners, the least flat insertion among equals: the pipes' sinks count at their
# pin's arrival plus the first and last insertion of the pipe's view session at that corner (with the top's tap
# buffer at its pin), the top's registers and memories at their own arrivals. A step is kept only if it lowers
# that skew by 0.5 ps or more, and only while the mean of the top's registers stays within 15 ps of the pipes'
# register mean at SS, from which, with the top's, the block's port budgets count; the hold target below takes
# the lead of the top's registers left at FF. The pipes' trees and the top's scale differently from SS to FF: the
# top's registers lie later against the pipes' at FF. Layout run 11 brought the two register means together at
# SS, one buffer on each side (flat skew 64.7 ps at SS, 51.4 ps at FF); run 12 judged SS alone and kept one
# BUFx2 before the top's root (48.1 ps at SS, 61.6 ps at FF, against release 1.0's 61.1 and 57.2 ps). A BUFx6f
# of SLVT is the fastest step before the root (13 ps at SS, 8 ps at FF): on run 12d, swapping the kept buffer for
# any of 23 other buffers of SLVT or LVT lowered the worse corner's skew by less than 0.5 ps.
set balance_buffers_tried {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set balance_mean_limit 15.0
set block [ord::get_db_block]
set sinks [clock_sinks_of clk]
set top_registers [register_sinks $sinks]
set pipe_clock_pins [lmap inst {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {get_pins $inst/clk}]
foreach corner $corners {
  set pipe_insertion_$corner [read_pipe_insertion $pipe_views $corner]
}
# the pipes' register mean minus the top's at each corner, in ps
proc balance_gaps {label} {
  upvar top_registers top_registers pipe_clock_pins pipe_clock_pins corners corners
  set gaps {}
  set text $label
  foreach corner $corners {
    upvar pipe_insertion_$corner insertion
    set pipe_mean [expr {[mean_scene_arrival $pipe_clock_pins $corner] + [lindex $insertion 2]}]
    set top_mean [mean_scene_arrival $top_registers $corner]
    dict set gaps $corner [expr {$pipe_mean - $top_mean}]
    append text [format "; %s: top registers %.1f ps, pipe registers %.1f ps flat" $corner $top_mean $pipe_mean]
  }
  puts $text
  return $gaps
}
# flat skew and insertion of clk at each corner, the worse skew, and the difference of the register means at SS
proc flat_clock_spread {label} {
  upvar sinks sinks top_registers top_registers pipe_clock_pins pipe_clock_pins corners corners
  set spread [dict create worst_skew 0.0]
  set text $label
  foreach corner $corners {
    upvar pipe_insertion_$corner insertion
    set top_arrivals [lmap pin $sinks {scene_arrival $pin $corner}]
    set pin_arrivals [lmap pin $pipe_clock_pins {scene_arrival $pin $corner}]
    set top_first [tcl::mathfunc::min {*}$top_arrivals]
    set top_last [tcl::mathfunc::max {*}$top_arrivals]
    set pipe_first [expr {[tcl::mathfunc::min {*}$pin_arrivals] + [lindex $insertion 0]}]
    set pipe_last [expr {[tcl::mathfunc::max {*}$pin_arrivals] + [lindex $insertion 1]}]
    set last [expr {max($top_last, $pipe_last)}]
    set skew [expr {$last - min($top_first, $pipe_first)}]
    dict set spread skew_$corner $skew
    dict set spread insertion_$corner $last
    dict set spread worst_skew [expr {max([dict get $spread worst_skew], $skew)}]
    append text [format "; %s: top sinks %.1f to %.1f ps, pipe sinks %.1f to %.1f ps flat, skew %.1f ps, insertion %.1f ps" \
      $corner $top_first $top_last $pipe_first $pipe_last $skew $last]
  }
  upvar pipe_insertion_SS insertion_SS
  dict set spread gap [expr {[mean_scene_arrival $pipe_clock_pins SS] + [lindex $insertion_SS 2] - [mean_scene_arrival $top_registers SS]}]
  puts [format "%s; register means %.1f ps apart at SS" $text [dict get $spread gap]]
  return $spread
}
# a tried step against the best so far: the worse corner's skew, then the insertion at SS
proc better_spread {tried best} {
  if {[dict get $tried worst_skew] != [dict get $best worst_skew]} {
    return [expr {[dict get $tried worst_skew] < [dict get $best worst_skew]}]
  }
  expr {[dict get $tried insertion_SS] < [dict get $best insertion_SS]}
}
# a step is kept when it keeps the register means within their limit and lowers the worse skew by 0.5 ps
proc balance_candidate_ok {tried spread} {
  upvar balance_mean_limit limit
  expr {abs([dict get $tried gap]) <= $limit && [dict get $tried worst_skew] <= [dict get $spread worst_skew] - 0.5}
}
set balance_buffers {}
balance_gaps "clock balance 0"
set spread [flat_clock_spread "clock balance 0"]
for {set step 0} {$step < 4} {incr step} {
  set best ""
  foreach root {clock_registers_buffer clock_pipes_buffer} {
    set input [lindex [buffer_pins [$block findInst $root]] 0]
    lassign [term_point $input] root_x root_y
    foreach master $balance_buffers_tried {
      set buffer [insert_before $input $master clock_eco_balance_$step [list $root_x $root_y]]
      set tried [flat_clock_spread "  with a $master before $root"]
      remove_inserted $buffer $input
      if {[balance_candidate_ok $tried $spread] && ($best eq "" || [better_spread $tried $best_spread])} {
        set best [list $root $master]
        set best_spread $tried
      }
    }
  }
  if {$best eq ""} {
    puts "  no buffer lowers the worse corner's skew by 0.5 ps with the register means within $balance_mean_limit ps"
    break
  }
  lassign $best root master
  set input [lindex [buffer_pins [$block findInst $root]] 0]
  lassign [term_point $input] root_x root_y
  lappend balance_buffers [insert_before $input $master clock_eco_balance_$step [list $root_x $root_y]]
  set spread [flat_clock_spread "  kept a $master before $root"]
  balance_gaps "  kept a $master before $root"
}
if {[llength $balance_buffers]} {
  place_inserted_cells $balance_buffers
  global_route -congestion_report_file $results_dir/eco_congestion.rpt
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -output_drc $results_dir/eco_drc.rpt -verbose 1
  extract_wires $results_dir/eco.spef
  constrain_on_wires
  balance_gaps "clock balance on the new wires"
  flat_clock_spread "clock balance on the new wires"
}

# Setup at SS on the extracted wires. The clock and global-route stages repair hold on estimated wires with a
# margin, and on layout run 11d they had put five hold buffers between the synchronous reset gate and the register
# of a pipe's status input: 117.6 ps of hold at FF on the extracted wires, and the reset's path through the same
# buffers 7.0 ps short of setup at SS. A hold buffer on a path under the setup target comes out when the worst hold
# slack through its output, less its own delay at SS (the largest of the corners), keeps the internal hold target;
# its loads then join its input net, which is routed again. The setup target is release 1.0's flat setup at SS
# (+36.5 ps) with a few ps to spare: with 15 ps, the reset's paths into the status registers of pipe 3 kept +16.6 ps
# behind three hold buffers each (layout run 11e).
set setup_target 40.0
set internal_hold_target 12.0
set removed_nets {}
set removed 0
set block [ord::get_db_block]
proc buffer_delay {inst} {
  set name [$inst getName]
  expr {max([get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise],
            [get_property [get_pins $name/Y] arrival_max_fall] - [get_property [get_pins $name/A] arrival_max_fall])}
}
proc take_out_buffer {inst} {
  lassign [buffer_pins $inst] input output
  set net [$input getNet]
  set output_net [$output getNet]
  if {[llength [$output_net getBTerms]]} {
    return ""
  }
  foreach term [$output_net getITerms] {
    if {$term ne $output} {
      $term disconnect
      $term connect $net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  return $net
}
foreach path [find_timing_paths -path_delay max -scene SS -slack_max $setup_target -group_path_count 1000 \
                -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set hold_buffers {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^(hold[0-9]+)/Y$} $name -> inst_name]} {
      lappend hold_buffers $inst_name
    }
  }
  foreach inst_name [lreverse $hold_buffers] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set hold [get_property [get_pins $inst_name/Y] slack_min]
    set delay [buffer_delay $inst]
    if {$hold - $delay < $internal_hold_target} {
      continue
    }
    set net [take_out_buffer $inst]
    if {$net ne ""} {
      lappend removed_nets [$net getName]
      incr removed
    }
  }
  puts [format "setup %.1f ps at SS into %s: %d hold buffers on the path, %.1f ps after taking out those that hold spares" \
    [get_property $path slack] [get_full_name $endpoint] [llength $hold_buffers] [get_property $endpoint slack_max]]
}
puts "$removed hold buffers taken out"
if {$removed} {
  # a chain's inner nets go with the buffers that drove them: only the nets that are left are routed again
  foreach name [lsort -unique $removed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $results_dir/eco_congestion.rpt
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -output_drc $results_dir/eco_drc.rpt -verbose 1
  extract_wires $results_dir/eco.spef
  constrain_on_wires
}

# The input ports' budgets count from the mean clock arrival of the registers that a session times. At the top
# those are the top's own registers; in the flat timing of the whole block, which the block's Liberty follows and
# chip integration reads, the pipes' registers join them. The hold target is set on the flat timing: a port path
# here gets the flat target plus the amount by which the top's mean at FF lies after the block's mean (the top's
# registers measured here, each pipe's registers at its pin's arrival plus its mean register insertion at FF).
# Release 1.0.1 (layout run 10) set the same target on laypnr's parasitics and read the SDC before them: met there,
# it came out 22 ps short in the top's own timing on sign-off's parasitics, and the flat hold at FF was +0.7 ps;
# every extraction here is now the one that sign-off reads (extract_wires), the pipe's insertion included, and
# the SDC is read after it. Other paths get the internal target: on layout run 11d, scan shift paths between the
# input stage's registers had -4.5 ps at FF on the extracted wires after the stages' repair on estimated ones.
# Each path under its target at FF gets a delay buffer, in front of its register or, from a port, in front of the
# first cell past the port's buffer (hold_buffer_pin), until none is under it or three rounds have passed; a
# buffer goes in only where the setup slack at SS through that pin is at least 45 ps, so that after
# one buffer (at most 30 ps at SS) it keeps more than release 1.0's 13.4 ps. In run 9, with the port registers
# among the other logic, a third round put its buffers among rows that the first two had filled, and the router
# could not reach ten of their pins (DRT-9910, opens at M1); the port registers now sit in their own strip, and
# the buffers beside it.
set flat_port_hold_target 15.0
set top_mean_FF [mean_scene_arrival $top_registers FF]
set block_mean_FF [block_mean_arrival $top_registers $pipe_clock_pins $pipe_insertion_FF FF]
set port_hold_target [expr {$flat_port_hold_target + max(0.0, $top_mean_FF - $block_mean_FF)}]
puts [format "hold target at FF: %.1f ps flat; top registers' mean %.1f ps, block's mean %.1f ps: %.1f ps here at ports, %.1f ps elsewhere" \
  $flat_port_hold_target $top_mean_FF $block_mean_FF $port_hold_target $internal_hold_target]
set delay_buffer BUFx2_ASAP7_75t_R
set setup_room 45.0
set inserted 0
# The pin before which a path's delay buffer goes: for a path from a port, the first cell input on the path past
# the port's own buffer, so that the buffer delays the port's path alone; for other paths, the register's input.
# On layout run 12a the port buffers went before the registers' inputs, where the synchronous reset joins the
# valid registers' paths, and the reset's path into u_input_a.port_valid_q[3] lost 26 ps of setup at SS.
proc hold_buffer_pin {end from_port} {
  if {!$from_port} {
    return [get_property $end endpoint]
  }
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set split [string last / $name]
    if {$split < 0 || [get_property $pin direction] ne "input" || [string match port_buffer_* [string range $name 0 [expr {$split - 1}]]]} {
      continue
    }
    return $pin
  }
  error "no cell input on the hold path from [get_full_name [get_property $end startpoint]]"
}
proc short_hold_paths {port_target internal_target} {
  set short {}
  foreach end [find_timing_paths -path_delay min -scene FF -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max [expr {max($port_target, $internal_target)}]] {
    set start [get_full_name [get_property $end startpoint]]
    set from_port [expr {[string first / $start] < 0}]
    set target [expr {$from_port ? $port_target : $internal_target}]
    if {[get_property $end slack] < $target} {
      lappend short [hold_buffer_pin $end $from_port] [get_property $end slack] $from_port
    }
  }
  return $short
}
for {set round 1} {$round <= 3} {incr round} {
  set short [short_hold_paths $port_hold_target $internal_hold_target]
  set ports 0
  foreach {pin slack from_port} $short {
    incr ports $from_port
  }
  puts "round $round: $ports port paths under $port_hold_target ps and [expr {[llength $short] / 3 - $ports}] other paths under $internal_hold_target ps of hold at FF"
  set changed 0
  set buffers {}
  set buffered {}
  foreach {pin slack from_port} $short {
    set full [get_full_name $pin]
    if {[dict exists $buffered $full]} {
      continue
    }
    dict set buffered $full 1
    set setup [get_property $pin slack_max]
    if {$setup < $setup_room} {
      puts [format "  %s: hold %.1f ps, setup %.1f ps at SS leaves no room" [get_full_name $pin] $slack $setup]
      continue
    }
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
    set kind [expr {$from_port ? "port_hold" : "eco_hold"}]
    set name [regsub -all {\W} "${kind}_${round}_$full" _]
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
  extract_wires $results_dir/eco.spef
  constrain_on_wires
}
puts "$inserted delay buffers on paths short of hold"

# markers that the router leaves: the wires of the nets it names are taken up and routed again
puts "[reroute_marked_nets $results_dir/eco_drc.rpt 3] markers left after the clean-up"
if {$inserted > 0} {
  extract_wires $results_dir/eco.spef
  constrain_on_wires
}

set short [short_hold_paths $port_hold_target $internal_hold_target]
puts "after the ECO: [expr {[llength $short] / 3}] paths under their hold target at FF"
report_checks -path_delay max -scene SS -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -from [all_inputs] -format full_clock_expanded -digits 1
report_stage_timing $corners
save_stage eco
