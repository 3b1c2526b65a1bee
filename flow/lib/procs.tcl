proc open_stage {stage} {
  global results_dir platform_dir
  read_db $results_dir/$stage.odb
  if {[info exists ::env(SDC)] && [file exists $::env(SDC)]} {
    read_sdc $::env(SDC)
  }
  source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
  global results_dir
  write_db $results_dir/$stage.odb
  write_def $results_dir/$stage.def
  puts "saved $results_dir/$stage.odb and $stage.def"
}

# input nets that two macros have in common
proc shared_input_nets {first second} {
  set nets {}
  foreach term [$first getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      dict set nets [[$term getNet] getName] 1
    }
  }
  set count 0
  foreach term [$second getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [dict exists $nets [[$term getNet] getName]]} {
      incr count
    }
  }
  return $count
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# target density: the cells' share of the rows, with room for the tree and repair
proc placement_density {headroom} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set density [expr {min(0.9, $cell_area / $row_area + $headroom)}]
  puts [format "rows %.1f um2, cells and taps %.1f um2 (%.1f%%), placement density %.2f" \
    $row_area $cell_area [expr {100 * $cell_area / $row_area}] $density]
  return $density
}

# figures of a stage at each corner: latency, skew, worst setup and hold, and the totals over all corners
proc report_stage_timing {corners} {
  foreach corner $corners {
    puts "corner $corner"
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
    report_checks -path_delay max -scenes $corner -format end -digits 1
    report_checks -path_delay min -scenes $corner -format end -digits 1
  }
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_design_area
}
