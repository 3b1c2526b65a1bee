# a placed cell at a point in microns, legalized later; the callers give cells and nets different names,
# since a parasitics file reads a net's node "name:1" as pin 1 of an instance of the same name
proc add_clock_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  $inst setLocation [ord::microns_to_dbu [expr {$x - $width / 2}]] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc term_point {term} {
  set box [$term getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_point {port} {
  set box [$port getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a buffer's input and output pins
proc buffer_pins {inst} {
  set input ""
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set input $term
    } elseif {[$term isOutputSignal]} {
      set output $term
    }
  }
  list $input $output
}

# a chain of buffers from a net to a point, evenly spaced; returns the net at the end
proc buffer_line {net name master from to stage_length} {
  set block [ord::get_db_block]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $stage_length)))}]
  for {set stage 1} {$stage <= $count} {incr stage} {
    set share [expr {double($stage) / $count}]
    set inst [add_clock_cell $master ${name}_buffer_$stage [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    lassign [buffer_pins $inst] input output
    $input connect $net
    set net [odb::dbNet_create $block ${name}_$stage]
    $net setSigType CLOCK
    $output connect $net
  }
  puts [format "%s: %d buffers over %.1f um" $name $count $length]
  return $net
}

# a buffer at a point that takes over the given pins from their net
proc clock_tap {source name master point terms} {
  set inst [add_clock_cell $master ${name}_buffer {*}$point]
  lassign [buffer_pins $inst] input output
  $input connect $source
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  $output connect $net
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
  return $net
}

# a buffer at a point right before a pin
proc insert_before {term master name point} {
  set inst [add_clock_cell $master ${name}_buffer {*}$point]
  lassign [buffer_pins $inst] input output
  set net [$term getNet]
  set sig_type [$net getSigType]
  $term disconnect
  $input connect $net
  set new_net [odb::dbNet_create [ord::get_db_block] $name]
  $new_net setSigType $sig_type
  $output connect $new_net
  $term connect $new_net
  return $inst
}

# largest clock arrival at the slow corner, mean over pins
proc average_clock_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# earliest and latest clock arrival at the slow corner over pins
proc clock_arrival_range {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# clock pins of the registers and memories that a clock port reaches
proc clock_sinks_of {clock} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master]} {
      set term [$inst findITerm CLK]
    } elseif {$master eq "fakeram_256x128"} {
      set term [$inst findITerm clk]
    } else {
      continue
    }
    if {[$term getNet] ne "NULL" && [clock_port_of $term] eq $clock} {
      lappend pins [get_pins [string map {\\ {}} [$inst getName]]/[[$term getMTerm] getName]]
    }
  }
  return $pins
}

# clock arrival of a rising edge of clk at a pin in one scene, midway between early and late, as the port budgets
# count it (with several corners loaded, get_property gives the worst over them)
proc scene_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of clk at [get_full_name $pin] in scene $scene"
  }
  expr {($early + $late) / 2}
}

proc mean_scene_arrival {pins scene} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins {scene_arrival $pin $scene}]] / [llength $pins]}
}

# the pipe's insertion at a corner with the top's tap buffer at its clock pin, from its view session:
# first and last sink, mean over its registers, number of registers
proc read_pipe_insertion {folder corner} {
  set stream [open [file join $folder smj_pipe_clock_insertion_$corner.txt]]
  set insertion [string trim [read $stream]]
  close $stream
  if {[llength $insertion] != 4} {
    error "the pipe's insertion file at $corner holds '$insertion', not first, last, register mean and count"
  }
  return $insertion
}

# register clock pins among sinks: memories are no registers and the port budgets leave them out
proc register_sinks {sinks} {
  lmap pin $sinks {if {[get_property [$pin instance] is_macro]} continue; set pin}
}

# The block's mean register arrival at a corner estimated from the top's session, as its port budgets count it:
# the top's own registers at their arrivals, and each pipe's registers at its clock pin's arrival plus the pipe's
# mean register insertion with the tap buffer at its pin.
proc block_mean_arrival {top_registers pipe_clock_pins insertion scene} {
  set total [tcl::mathop::+ {*}[lmap pin $top_registers {scene_arrival $pin $scene}]]
  set count [llength $top_registers]
  foreach pin $pipe_clock_pins {
    set total [expr {$total + [lindex $insertion 3] * ([scene_arrival $pin $scene] + [lindex $insertion 2])}]
    incr count [lindex $insertion 3]
  }
  expr {$total / $count}
}

# takes out a buffer that insert_before put before a pin, and joins the pin to its net again
proc remove_inserted {inst term} {
  lassign [buffer_pins $inst] input output
  set net [$input getNet]
  set inserted_net [$term getNet]
  $term disconnect
  $term connect $net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $inserted_net
}
