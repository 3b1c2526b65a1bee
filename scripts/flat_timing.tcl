set out $::env(TIMING_OUT)
file mkdir $out
set_thread_count $::env(TIMING_THREADS)

# libraries and netlists of every level
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TIMING_TOP)

# parasitics: the level's own, then each block instance's under its path
if {$::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
}
foreach {instance spef} $::env(TIMING_BLOCK_SPEFS) {
  read_spef -path $instance $spef
}

# constraints of the level as signed off, on the built tree
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# unannotated drivers, which leave a net without parasitics
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers in: $annotation"
}
puts "flat: unannotated $unannotated"

# clock sinks: the clock pins of registers and macros, clock gates left out
set sinks [dict create]
foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
  set drives_clock 0
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}
set arrivals [open $out/arrivals.tsv w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set pins [expr {[dict exists $sinks $clock_name] ? [dict get $sinks $clock_name] : {}}]
  foreach pin $pins {
    puts $arrivals [join [list $clock_name [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
  }
  set source [lindex [get_property $clock sources] 0]
  puts "flat: clock $clock_name sinks [llength $pins] source [get_property $source arrival_max_rise]"
}
close $arrivals

# setup and hold
foreach {check side} {setup max hold min} {
  with_output_to_variable worst [list report_worst_slack -$side -digits 3]
  with_output_to_variable total [list report_tns -$side -digits 3]
  if {![regexp {worst slack \S+ (\S+)} $worst -> worst_slack] || ![regexp {tns \S+ (\S+)} $total -> total_slack]} {
    error "no $check slack in: $worst $total"
  }
  puts "flat: $check worst $worst_slack total $total_slack violations [sta::endpoint_violation_count $side]"
  report_checks -path_delay $side -group_path_count $::env(TIMING_PATHS) -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/paths_$check.rpt
}
puts "flat: units [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
puts "flat: done"
