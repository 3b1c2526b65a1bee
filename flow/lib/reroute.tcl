# changes to a routed layout: cells inserted after the route, and nets that the router leaves markers on
# nets that a router's report names in its markers
proc drc_nets {report} {
  set names {}
  set stream [open $report r]
  foreach line [split [read $stream] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names [string map {\\ {}} $name]
    }
  }
  close $stream
  lsort -unique $names
}

# markers that the router leaves: the wires of the signal nets it names are taken up and routed
# again, up to the given number of attempts; returns the number of markers left
proc reroute_marked_nets {report attempts} {
  global results_dir route_bottom_layer route_top_layer
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    if {![file exists $report]} {
      return 0
    }
    set names [drc_nets $report]
    if {![llength $names]} {
      return 0
    }
    set taken 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
      }
    }
    puts "clean-up $attempt: the router left markers on [llength $names] nets; the wires of $taken signal nets are routed again"
    global_route -congestion_report_file $results_dir/[file rootname [file tail $report]]_congestion.rpt
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -output_drc $report -verbose 1
  }
  set stream [open $report r]
  set left [regexp -all {violation type} [read $stream]]
  close $stream
  return $left
}

# cells inserted into a routed layout: only they are legalized (every other cell is locked meanwhile), and the
# wires of every net that reaches them are taken up, since those nets' pins changed; the router then routes them
# anew beside the wires that stay
proc place_inserted_cells {insts} {
  set block [ord::get_db_block]
  set inserted [dict create]
  foreach inst $insts {
    dict set inserted [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $inserted [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets [dict create]
  foreach inst $insts {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set taken 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "[llength $insts] inserted cells placed with [llength $locked] others locked; wires of $taken nets taken up"
}
