# One session of the hand-off constraints (scripts/handoff_sdc.py runs it twice a mode).
#
# record: loads a level's final layout with its parasitics at every corner, reads the level's constraints in
#   the mode given, and then evaluates the same constraints file once more in a separate interpreter in which
#   every constraint command is written down with its arguments as evaluated: the mode's branches, the
#   periods and the port budgets become numbers, and each at_mean_arrival gives the reference register that
#   the first reading chose at this layout.
# verify: loads the same layout and reads the written file, with no mode in the environment.
# Both phases write the slack of every port at its worst corner, which the script compares.
set phase $::env(HANDOFF_PHASE)
set work $::env(HANDOFF_WORK)
set corners $::env(HANDOFF_CORNERS)
source [file join [file dirname [info script]] .. flow $::env(HANDOFF_LEVEL) setup.tcl]
read_db $results_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

if {$phase eq "record"} {
  # the reference register that each port delay gets as the constraints are read (at_mean_arrival chooses it
  # at that point of the file, before the derates at its end)
  proc note_reference {command operation} {
    global reference
    set clock ""
    set pin ""
    for {set index 1} {$index < [llength $command]} {incr index} {
      switch -- [lindex $command $index] {
        -clock {set clock [lindex $command [incr index]]}
        -reference_pin {set pin [lindex $command [incr index]]}
      }
    }
    if {$pin eq ""} {
      return
    }
    set pin_name [get_full_name $pin]
    if {[info exists reference($clock)] && $reference($clock) ne $pin_name} {
      error "port delays of $clock refer to $reference($clock) and to $pin_name"
    }
    set reference($clock) $pin_name
  }
  trace add execution set_input_delay enter note_reference
  trace add execution set_output_delay enter note_reference
  set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  trace remove execution set_input_delay enter note_reference
  trace remove execution set_output_delay enter note_reference

  # each reference pin is found again by its name; the mean clock arrival at each corner as timed
  foreach clock [lsort [array names reference]] {
    set found [get_pins -quiet $reference($clock)]
    if {[llength $found] != 1 || [get_full_name [lindex $found 0]] ne $reference($clock)} {
      error "the reference pin $reference($clock) is not found again by its name"
    }
    puts "handoff: reference $clock $reference($clock)"
    foreach corner $corners {
      puts "handoff: mean $clock $corner [format %.1f [mean_clock_arrival $clock $corner]]"
    }
  }

  # the constraints once more, each command written down as evaluated
  set recorder [interp create]
  $recorder eval {
    set recorded {}
    set tokens [dict create]
    proc token {text} {
      dict set ::tokens $text 1
      return $text
    }
    proc word {value} {
      if {[dict exists $::tokens $value]} {
        return $value
      }
      return [list $value]
    }
    proc record {command args} {
      lappend ::recorded [join [concat [list $command] [lmap value $args {word $value}]] " "]
    }
    proc query {command args} {
      token "\[[linsert $args 0 $command]\]"
    }
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
      interp alias {} $command {} query $command
    }
    foreach command {all_inputs all_outputs all_clocks all_registers} {
      interp alias {} $command {} query $command
    }
    foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                     set_clock_groups set_propagated_clock set_case_analysis set_driving_cell set_input_transition
                     set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
                     set_multicycle_path set_timing_derate set_disable_timing set_max_transition
                     set_max_capacitance set_max_fanout} {
      interp alias {} $command {} record $command
    }
    # the sign-off command's helper defines at_mean_arrival, which this session resolves
    rename source tcl_source
    proc source {file} {
      if {[file tail $file] ne "sdc.tcl" || [file tail [file dirname $file]] ne "signoff"} {
        error "the constraints source $file, which the hand-off cannot carry"
      }
    }
  }
  proc resolved_reference {recorder clock} {
    global reference
    if {![info exists reference($clock)]} {
      error "at_mean_arrival $clock: no such clock in the first reading"
    }
    set text "\[[list get_pins $reference($clock)]\]"
    $recorder eval [list token $text]
    return [list -clock $clock -reference_pin $text]
  }
  $recorder alias at_mean_arrival resolved_reference $recorder
  # a new interpreter of the layout tool does not see the parent's changes to the environment
  $recorder eval [list set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)]
  set stream [open $::env(HANDOFF_SDC)]
  set constraints [read $stream]
  close $stream
  $recorder eval $constraints
  set stream [open $work/recorded.sdc w]
  foreach line [$recorder eval {set recorded}] {
    puts $stream $line
  }
  close $stream
  interp delete $recorder
} elseif {$phase eq "verify"} {
  if {[info exists ::env(SIGNOFF_MODE)]} {
    error "SIGNOFF_MODE is set, so the verification would not show that the file stands alone"
  }
  read_sdc $::env(HANDOFF_CHECKED)
} else {
  error "HANDOFF_PHASE is '$phase', neither record nor verify"
}

# slack of every port, the worst over the corners, and the worst of the whole level
set stream [open $work/slacks_$phase.tsv w]
foreach port [concat [all_inputs] [all_outputs]] {
  set values {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend values [get_property $port $property]
  }
  puts $stream [join [concat [list [get_full_name $port]] $values] \t]
}
close $stream
foreach side {max min} {
  with_output_to_variable worst [list report_worst_slack -$side -digits 3]
  if {![regexp {worst slack \S+ (\S+)} $worst -> value]} {
    error "no $side slack in: $worst"
  }
  puts "handoff: worst $side $value"
}
puts "handoff: units [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
puts "handoff: done"
