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

# Parasitics of the current layout, extracted by the machine's openroad from the layout's DEF with the kit's rules
# and the kit's via resistances (setRC.tcl gives them in kilohms; the database takes ohms). On layout run 10 of the
# top, laypnr's own extraction of the same layout and rules read 1% less resistance and 5% more capacitance than
# this one, which gives the parasitics that sign-off reads net for net, and the ECO's port hold target, met on
# laypnr's parasitics, came out 9 ps short at FF on sign-off's.
proc extract_wires {spef} {
  global platform_dir lef_files
  set stem [file rootname $spef]
  set cuts {}
  set rc [open $platform_dir/setRC.tcl]
  foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      lappend cuts $layer [expr {1000.0 * $kilohms}]
    }
  }
  close $rc
  if {![llength $cuts]} {
    error "no via resistance in $platform_dir/setRC.tcl"
  }
  write_def $stem.extract.def
  set script [open $stem.extract.tcl w]
  puts $script "if {\[catch {"
  foreach lef $lef_files {
    puts $script [list read_lef $lef]
  }
  puts $script [list read_def $stem.extract.def]
  puts $script "foreach {layer ohms} [list $cuts] {"
  puts $script "  \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms"
  puts $script "}"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]
  puts $script [list write_spef $spef]
  puts $script "} message\]} {"
  puts $script "  puts \"extraction failed: \$message\""
  puts $script "  exit 1"
  puts $script "}"
  close $script
  file delete -force $spef
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit $stem.extract.tcl >& $stem.extract.log} message]} {
    error "extraction of $spef failed ($message), see $stem.extract.log"
  }
  file delete $stem.extract.def
  if {![file exists $spef]} {
    error "extraction wrote no $spef, see $stem.extract.log"
  }
  read_spef $spef
}

# scan_en is held low in the functional mode; in the shift mode sign-off times it against its port budget (4 ns
# of the 10 ns shift period) to every scan flop and clock gate. The top's layout times the functional clock with
# scan_en free, where the setup of its tree to about 66,500 scan flops against the functional budget would bind
# nothing that any mode times, so only that setup is dropped here; its hold stays timed
proc drop_scan_enable_setup {} {
  set_false_path -setup -from [get_ports scan_en]
}
