source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design

# core size from the netlist at 53% utilization
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.53
set raw_side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]

# the core side is a whole number of row pairs (0.54 um, ten sites); the margin and the macros
# sit on a 2.16 um grid, which holds whole rows (0.27), sites (0.054) and m4/m5 tracks (0.048)
set row_pair 0.54
set core_side [expr {round($raw_side / $row_pair) * $row_pair}]
set grid 2.16
set margin $grid
set die_side [expr {$core_side + 2 * $margin}]
puts [format "core side: sqrt((cells %.1f + macros %.1f um2) / %.2f) = %.2f um, in row pairs %.2f um" \
  $cell_area $macro_area $utilization $raw_side $core_side]
puts [format "utilization: %.1f%%, die %.2f x %.2f um" \
  [expr {100 * ($cell_area + $macro_area) / ($core_side * $core_side)}] $die_side $die_side]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
source $platform_dir/openRoad/make_tracks.tcl

# queue macros by side and by bank
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $queue_master} {
    continue
  }
  set name [$inst getName]
  if {[string match $queue_a_pattern $name]} {
    set side a
  } elseif {[string match $queue_b_pattern $name]} {
    set side b
  } else {
    error "queue macro $name belongs to neither side"
  }
  regsub {([./]g_[^./]*)*[./][^./]*$} $name {} bank
  dict lappend banks $side.$bank $inst
}

# a bank is a row of four from the edge; the two deep halves of a wide slice share write data and
# addresses, so they face each other (FN, N) across a pin channel and join there on m4
set macro_master [[ord::get_db] findMaster $queue_master]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set pin_channel 6.0
set x_grid 0.432
# the gaps between banks give the channels m2 and m4 exits
set bank_gap 2.0
set row_pitch [expr {ceil(($macro_height + $bank_gap) / $grid) * $grid}]
set column_x {0.0}
lappend column_x [expr {ceil(($macro_width + $pin_channel) / $x_grid) * $x_grid}]
lappend column_x [expr {ceil(([lindex $column_x 1] + $macro_width) / $x_grid) * $x_grid}]
lappend column_x [expr {ceil(([lindex $column_x 2] + $macro_width + $pin_channel) / $x_grid) * $x_grid}]
set side_width [expr {[lindex $column_x 3] + $macro_width}]
set stack_height [expr {3 * $row_pitch + $macro_height}]
set core_x0 $margin
set core_x1 [expr {$margin + $core_side}]
set stack_y0 [expr {$margin + floor(($core_side - $stack_height) / 2 / $grid) * $grid}]
set channel_width [expr {[lindex $column_x 1] - $macro_width}]
puts [format "queue stack: %.2f x %.2f um a side, pin channel %.3f um, bank gap %.2f um" \
  $side_width $stack_height $channel_width [expr {$row_pitch - $macro_height}]]

foreach side {a b} {
  set side_banks [lsort [dict keys $banks $side.*]]
  if {[llength $side_banks] != 4} {
    error "side $side has [llength $side_banks] banks, not 4"
  }
  set row 0
  foreach key $side_banks {
    set macros [dict get $banks $key]
    if {[llength $macros] != 4} {
      error "bank $key has [llength $macros] macros, not 4"
    }
    set first [lindex $macros 0]
    set partner [lindex $macros 1]
    foreach other [lrange $macros 2 end] {
      if {[shared_input_nets $first $other] > [shared_input_nets $first $partner]} {
        set partner $other
      }
    }
    set order [list $first $partner]
    foreach inst $macros {
      if {$inst ne $first && $inst ne $partner} {
        lappend order $inst
      }
    }
    set y [expr {$stack_y0 + (3 - $row) * $row_pitch}]
    foreach inst $order column {0 1 2 3} orientation {MY R0 MY R0} {
      set x [expr {$core_x0 + [lindex $column_x $column]}]
      if {$side eq "b"} {
        set x [expr {$core_x1 - [lindex $column_x $column] - $macro_width}]
        set orientation [expr {$orientation eq "R0" ? "MY" : "R0"}]
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
    }
    incr row
  }
}

# keep the pin channels and the gaps between banks free of cells
set mirror [expr {$core_x0 + $core_x1}]
foreach pair {0 2} {
  set left [expr {$core_x0 + [lindex $column_x $pair] + $macro_width}]
  set right [expr {$core_x0 + [lindex $column_x [expr {$pair + 1}]]}]
  create_blockage -region [list $left $stack_y0 $right [expr {$stack_y0 + $stack_height}]]
  create_blockage -region [list [expr {$mirror - $right}] $stack_y0 [expr {$mirror - $left}] [expr {$stack_y0 + $stack_height}]]
}
for {set row 0} {$row < 3} {incr row} {
  set bottom [expr {$stack_y0 + $row * $row_pitch + $macro_height}]
  set top [expr {$stack_y0 + ($row + 1) * $row_pitch}]
  create_blockage -region [list $core_x0 $bottom [expr {$core_x0 + $side_width}] $top]
  create_blockage -region [list [expr {$core_x1 - $side_width}] $bottom $core_x1 $top]
}

# taps 25 um apart keep every cell within 12.5 um of one (the kit allows 30); rows stay four rows from the macros
set macro_halo [expr {4 * 0.27}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 5.0 -row_min_height 1.08

# pins: lanes west, results east, control and scan between them, clock south
set middle [expr {$die_side / 2}]
set quarter [expr {$die_side / 4}]
set control_half 4.0
set_io_pin_constraint -pin_names [port_names {a_*}] -region top:$margin-$quarter
set_io_pin_constraint -pin_names [port_names {b_*}] -region top:$quarter-[expr {$middle - $control_half}]
set_io_pin_constraint -pin_names [port_names {rst en scan_*}] -region top:[expr {$middle - $control_half}]-[expr {$middle + $control_half}]
set_io_pin_constraint -pin_names [port_names {res_* stat_*}] -region top:[expr {$middle + $control_half}]-[expr {$die_side - $margin}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5

save_stage floorplan
