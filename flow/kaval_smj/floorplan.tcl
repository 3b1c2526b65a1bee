source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set pipe_cell [[ord::get_db] findMaster $pipe_master]
set pipe_width [ord::dbu_to_microns [$pipe_cell getWidth]]
set pipe_height [ord::dbu_to_microns [$pipe_cell getHeight]]
if {abs($pipe_width - $pipe_height) > 0.01} {
  error "pipe abstract is $pipe_width x $pipe_height um, not square"
}

# strips carry the far pipe's lanes and the near pipe's results past the other pipe
proc pin_count {inst_name patterns} {
  set count 0
  foreach term [[[ord::get_db_block] findInst $inst_name] getITerms] {
    if {[$term getNet] eq "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [[$term getMTerm] getName]]} {
        incr count
        break
      }
    }
  }
  return $count
}
set long_signals [expr {[pin_count u_pipe1 {a_* b_*}] + [pin_count u_pipe0 {res_* stat_*}]}]

# half the m4 and m6 tracks go to the long buses; one grid step of 2.16 um holds rows and tracks
set grid 2.16
set bus_tracks_per_um [expr {0.5 * (1 / 0.048 + 1 / 0.064)}]
set strip_height [expr {ceil($long_signals / $bus_tracks_per_um / $grid) * $grid}]
puts [format "strip: %d long signals / %.2f tracks a um = %.2f um" $long_signals $bus_tracks_per_um $strip_height]

# cluster channels on the pipes' m5 pin grid (x) and on whole row pairs (y), at most 12 um
set channel_limit 12.0
set x_grid 0.432
set y_grid 0.54
set channel_x [expr {floor($channel_limit / $x_grid) * $x_grid}]
set channel_y [expr {floor($channel_limit / $y_grid) * $y_grid}]

# outline: two strips and two pipes high, twice as wide
set margin [expr {2 * $grid}]
set core_height [expr {ceil((2 * $strip_height + 2 * $pipe_height + $channel_y) / $grid) * $grid}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
puts [format "die: %.2f x %.2f um, cluster channels %.3f (x) and %.2f (y) um" $die_width $die_height $channel_x $channel_y]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# pipes: 2 x 2 cluster, signal pins toward the strips, clock pins toward the middle channel
set cluster_width [expr {2 * $pipe_width + $channel_x}]
set cluster_x0 [expr {floor(($die_width - $cluster_width) / 2 / $x_grid) * $x_grid}]
set south_y [expr {$margin + $strip_height}]
set north_y [expr {$south_y + $pipe_height + $channel_y}]
# the east pipes' pins stay on the top's m5 tracks only if their origin is on the same grid as the west pipes'
set east_x [expr {floor(($cluster_x0 + $pipe_width + $channel_x) / $x_grid) * $x_grid}]
foreach name {u_pipe0 u_pipe1 u_pipe2 u_pipe3} x [list $cluster_x0 $east_x $cluster_x0 $east_x] \
  y [list $north_y $north_y $south_y $south_y] orientation {R0 R0 MX MX} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}
set cluster_x1 [expr {$cluster_x0 + $cluster_width}]

# the channels between the pipes hold the clock trunk and only a few tracks beside the pipes' blocked layers:
# soft blockages keep the placer's logic out of them and let the clock and repair cells legalize into them
create_blockage -region [list [expr {$cluster_x0 + $pipe_width}] $south_y $east_x [expr {$north_y + $pipe_height}]] -soft
create_blockage -region [list $cluster_x0 [expr {$south_y + $pipe_height}] $cluster_x1 $north_y] -soft

# result buffer: the two memories of a pair share address and controls, so they face each other
# across a channel that holds the write multiplexers and the hold buffers of their pins
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $result_master} {
    lappend rams $inst
  }
}
if {[llength $rams] != 4} {
  error "found [llength $rams] result memories, not 4"
}
set rams [lsort -command {apply {{x y} {string compare [$x getName] [$y getName]}}} $rams]
set first [lindex $rams 0]
set partner [lindex $rams 1]
foreach other [lrange $rams 2 end] {
  if {[shared_input_nets $first $other] > [shared_input_nets $first $partner]} {
    set partner $other
  }
}
set pairs [list [list $first $partner] [lmap inst $rams {if {$inst eq $first || $inst eq $partner} continue; set inst}]]

set ram_cell [[ord::get_db] findMaster $result_master]
set ram_width [ord::dbu_to_microns [$ram_cell getWidth]]
set ram_height [ord::dbu_to_microns [$ram_cell getHeight]]
set ram_channel [expr {5 * $grid}]
set ram_gap [expr {2 * $grid}]
set ram_block_width [expr {2 * $ram_width + $ram_channel}]
set east_room [expr {$die_width - $margin - $cluster_x1}]
set ram_x0 [expr {$cluster_x1 + floor(($east_room - $ram_block_width) / 2 / $x_grid) * $x_grid}]
set ram_x1 [expr {ceil(($ram_x0 + $ram_width + $ram_channel) / $x_grid) * $x_grid}]
set middle_y [expr {$south_y + $pipe_height + $channel_y / 2}]
set ram_y [list [expr {ceil(($middle_y + $ram_gap / 2) / $grid) * $grid}] \
  [expr {floor(($middle_y - $ram_gap / 2 - $ram_height) / $grid) * $grid}]]
foreach pair $pairs y $ram_y {
  place_macro -macro_name [[lindex $pair 0] getName] -location [list $ram_x0 $y] -orientation MY -exact
  place_macro -macro_name [[lindex $pair 1] getName] -location [list $ram_x1 $y] -orientation R0 -exact
  foreach inst $pair {
    $inst setPlacementStatus FIRM
  }
}

# taps 25 um apart keep every cell within 12.5 um of one (the kit allows 30); rows stay four rows from the blocks
set macro_halo [expr {4 * 0.27}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 5.0 -row_min_height 1.08

# pins: lanes west by the pipes they feed, results east by the buffer, ring and scan south
set north_lanes {}
set south_lanes {}
foreach port [get_ports {a_* b_*}] {
  set name [get_name $port]
  regexp {^([ab]_[a-z]+)\[([0-9]+)\]$} $name -> bus bit
  set lane_bits [expr {max(1, [llength [get_ports $bus*]] / 4)}]
  if {$bit / $lane_bits < 2} {
    lappend north_lanes $name
  } else {
    lappend south_lanes $name
  }
}
set die_middle [expr {$die_height / 2}]
set control_half 4.0
set_io_pin_constraint -pin_names $north_lanes -region left:[expr {$die_middle + $control_half}]-[expr {$die_height - $margin}]
set_io_pin_constraint -pin_names $south_lanes -region left:$margin-[expr {$die_middle - $control_half}]
set_io_pin_constraint -pin_names [port_names {rst_n}] -region left:[expr {$die_middle - $control_half}]-[expr {$die_middle + $control_half}]
set_io_pin_constraint -pin_names [port_names {res_*}] \
  -region right:[expr {[lindex $ram_y 1] - $ram_gap}]-[expr {[lindex $ram_y 0] + $ram_height + $ram_gap}]

# scan ports beside the pipe pins that they feed: the north pipes' at the north edge, the rest at the south edge with the ring
set north_ports {}
set south_ports [port_names {ring_* scan_en}]
foreach name [port_names {scan_in* scan_out*}] {
  set side south
  foreach term [[[$block findBTerm $name] getNet] getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock] && [ord::dbu_to_microns [lindex [$inst getLocation] 1]] > $die_middle} {
      set side north
    }
  }
  lappend ${side}_ports $name
}
set_io_pin_constraint -pin_names $north_ports -region top:$margin-[expr {$die_width - $margin}]
set_io_pin_constraint -pin_names $south_ports -region bottom:$margin-[expr {$die_width - $margin}]
place_pin -pin_name clk -layer M4 -location [list 0 $middle_y] -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

save_stage floorplan
