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

# drivers without parasitics, each with the reason: no net on the pin, a net that reaches no load pin across
# the hierarchy (nothing for a wire to delay), or a net with loads, which leaves real delays unannotated
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set listed [dict create unannotated {} partial {}]
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    set section partial
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend listed $section $name
  } elseif {$section eq "partial" && [regexp {^  +\S+$} $line]} {
    # a load that the driver's parasitics miss
  } elseif {[string trim $line] ne ""} {
    error "unread line of the parasitic annotation report: '$line'"
  }
}
if {![info exists unannotated] || ![info exists partial]} {
  error "no count of unannotated drivers in: $annotation"
}
foreach {section count} [list unannotated $unannotated partial $partial] {
  if {[llength [dict get $listed $section]] != $count} {
    error "$count $section drivers counted, [llength [dict get $listed $section]] listed"
  }
}
set reasons [dict create no_net 0 no_load 0 loaded 0]
set drivers [open $out/unannotated.tsv w]
foreach name [dict get $listed unannotated] {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0 && [string first / $name] < 0} {
    set pins [get_ports -quiet $name]
  }
  set full_name [string map {\\ {}} $name]
  if {[llength $pins] != 1 || [get_full_name [lindex $pins 0]] ne $full_name} {
    error "unannotated driver $name found as [llength $pins] objects"
  }
  # for a pin with no net (an adder's unused carry output) the timer gives nothing, or NULL in some sessions
  set net [get_nets -quiet -of_objects [lindex $pins 0]]
  if {$net eq "" || $net eq "NULL"} {
    set reason no_net
    set net_name -
    set loads 0
  } else {
    set net_name [get_full_name $net]
    set loads [llength [sta::net_load_pins $net]]
    set reason [expr {$loads == 0 ? "no_load" : "loaded"}]
  }
  dict incr reasons $reason
  puts $drivers [join [list $reason $full_name $net_name $loads] \t]
}
close $drivers
puts "flat: unannotated $unannotated"
puts "flat: partially_unannotated $partial"
dict for {reason count} $reasons {
  puts "flat: unannotated_reason $reason $count"
}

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
# each data port's worst setup and hold path: inputs as start points, outputs as end points
set port_paths [open $out/ports.tsv w]
foreach {direction option ports} [list input -from [all_inputs -no_clocks] output -to [all_outputs]] {
  foreach {check side} {setup max hold min} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $side $option $ports -group_path_count 1000000 -endpoint_path_count 1] {
      set port [get_full_name [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
      set other [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
      set slack [get_property $path slack]
      if {![dict exists $worst $port] || $slack < [lindex [dict get $worst $port] 0]} {
        dict set worst $port [list $slack $other]
      }
    }
    dict for {port entry} $worst {
      puts $port_paths [join [list $direction $check $port {*}$entry] \t]
    }
  }
}
close $port_paths
# paths from the scan enable: how many endpoints each check times from it, and the worst of them
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
  foreach {check side} {setup max hold min} {
    # an endpoint can have a path in each path group (one for each clock's arrival of scan_en): count it once
    set endpoints [dict create]
    set worst_slack ""
    set worst_endpoint -
    foreach path [find_timing_paths -path_delay $side -from $scan_enable -group_path_count 1000000 -endpoint_path_count 1] {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
      set slack [get_property $path slack]
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst_slack eq ""} {
      set worst_slack -
    }
    puts "flat: scan_enable $check [dict size $endpoints] $worst_slack $worst_endpoint"
  }
}
puts "flat: units [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
puts "flat: done"
