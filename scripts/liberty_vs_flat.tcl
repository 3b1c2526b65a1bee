# Port figures of one timing session, for the comparison of a level's Liberty view with flat timing.
# The session (libraries, netlists, parasitics, constraints, the annotation report) is the project's
# flat timing session, which runs first; this file adds the figures of the ports in LIBERTY_PORTS.
source [file join [file dirname [info script]] flat_timing.tcl]

# Figures count from the clock's edge at the level's clock pin and leave the clock uncertainty out, as a
# Liberty view's arcs do: an input's setup is the capture period less the required time at the pin, its hold
# the hold requirement at the pin; an output's clock-to-output delays are its arrival times.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

proc port_figure {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "[get_full_name $port]: $property is '$value', so no timed path reaches the pin"
  }
  return $value
}

foreach name $::env(LIBERTY_PORTS) {
  set ports [get_ports -quiet $name]
  if {[llength $ports] != 1} {
    error "port $name found [llength $ports] times"
  }
  set port [lindex $ports 0]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max]
    set clock_property endpoint_clock
  } elseif {$direction eq "output"} {
    set ends [find_timing_paths -to $port -path_delay max]
    set clock_property startpoint_clock
  } else {
    error "port $name is $direction, neither input nor output"
  }
  if {[llength $ends] == 0} {
    error "port $name: no timed path"
  }
  set clock [get_property [lindex $ends 0] $clock_property]
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  if {$direction eq "input"} {
    set figures [list \
      [expr {$period - [port_figure $port required_max_rise]}] \
      [expr {$period - [port_figure $port required_max_fall]}] \
      [port_figure $port required_min_rise] \
      [port_figure $port required_min_fall]]
  } else {
    set figures [list \
      [port_figure $port arrival_max_rise] \
      [port_figure $port arrival_max_fall] \
      [port_figure $port arrival_min_rise] \
      [port_figure $port arrival_min_fall]]
  }
  puts "port: $name $direction $clock_name $period [join [lmap figure $figures {format %.3f $figure}] { }]"
}
puts "port: done"
