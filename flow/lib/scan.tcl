proc insts_of_masters {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# each plain flop becomes the scan flop of the same drive and threshold voltage, under its own name
proc replace_with_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set flops {}
  foreach inst [insts_of_masters {^DFFHQNx\d_ASAP7_75t_(R|L|SL)$}] {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set connections {}
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        lappend connections [[$term getMTerm] getName] [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    lappend flops $flop
  }
  return $flops
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# removes a driver left without loads, and the tie cells and buffers behind it that drive nothing else
proc remove_dead_driver {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set terms [$net getITerms]
    if {[llength $terms] == 1 && [llength [$net getBTerms]] == 0} {
      remove_dead_driver [[lindex $terms 0] getInst]
      odb::dbNet_destroy $net
    }
  }
}

proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chains by location: the flops are cut into equal vertical slices, one a chain, and each slice into
# an even number of lanes walked down and up in turn, so that a chain starts and ends at the north edge
proc stitch_scan_chains {flops chain_count lane_count scan_enable scan_in scan_out} {
  set placed {}
  foreach flop $flops {
    lappend placed [list $flop {*}[cell_center $flop]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  set enable_net [port_net $scan_enable]
  foreach flop $flops {
    [$flop findITerm SE] connect $enable_net
  }

  set chains {}
  set first 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set slice [lrange $placed $first [expr {$first + $size - 1}]]
    incr first $size
    set order {}
    set lane_first 0
    for {set lane 0} {$lane < $lane_count} {incr lane} {
      set lane_size [expr {$size / $lane_count + ($lane < $size % $lane_count ? 1 : 0)}]
      set members [lrange $slice $lane_first [expr {$lane_first + $lane_size - 1}]]
      incr lane_first $lane_size
      set direction [expr {$lane % 2 ? "-increasing" : "-decreasing"}]
      foreach entry [lsort -integer $direction -index 2 $members] {
        lappend order [lindex $entry 0]
      }
    }

    set net [port_net "$scan_in\[$chain\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [ord::get_db_block] "scan_chain${chain}_[llength $order]_[$flop getId]"]
      }
      set net [$output getNet]
    }

    # the sources tie the chain's output low: cut the tie and drive the port from the last flop
    set out_net [port_net "$scan_out\[$chain\]"]
    foreach term [$out_net getITerms] {
      set driver [$term getInst]
      $term disconnect
      remove_dead_driver $driver
    }
    set out_port [[ord::get_db_block] findBTerm "$scan_out\[$chain\]"]
    $out_port disconnect
    odb::dbNet_destroy $out_net
    $out_port connect $net
    lappend chains $order
  }
  return $chains
}

# the scan pin reached from a net through buffers and inverters: {instance or port, inverters passed}
proc next_scan_stop {net inversions scan_out} {
  set stops {}
  foreach port [$net getBTerms] {
    if {[string match "$scan_out\\\[*" [$port getName]]} {
      lappend stops [list port $port $inversions]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
      lappend stops [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
      set step [expr {[string match INV* $master] ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stops {*}[next_scan_stop [$output getNet] [expr {$inversions + $step}] $scan_out]
        }
      }
    }
  }
  return $stops
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# traces every chain from its input port to its output port and writes the order and the inversions
proc write_scan_chains {file chain_count clock scan_enable scan_in scan_out} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    set inversions 0
    set names {}
    while 1 {
      set stops [next_scan_stop $net $inversions $scan_out]
      if {[llength $stops] != 1} {
        error "chain $chain: [llength $stops] scan pins after [llength $names] flops"
      }
      lassign [lindex $stops 0] kind stop inversions
      if {$kind eq "port"} {
        if {[$stop getName] ne "$scan_out\[$chain\]"} {
          error "chain $chain ends at [$stop getName]"
        }
        break
      }
      lappend names [json_string [string map {\\ {}} [$stop getName]]]
      incr inversions
      set net [[$stop findITerm QN] getNet]
    }
    lappend chains [format "    {\"chain\": %d, \"scan_in\": %s, \"scan_out\": %s, \"length\": %d, \"inversions\": %d,\n     \"flops\": \[\n      %s\n     \]}" \
      $chain [json_string "$scan_in\[$chain\]"] [json_string "$scan_out\[$chain\]"] [llength $names] $inversions \
      [join $names ",\n      "]]
    puts "chain $chain: [llength $names] flops, $inversions inversions"
  }
  set stream [open $file w]
  puts $stream "{\"clock\": [json_string $clock], \"scan_enable\": [json_string $scan_enable], \"chains\": \["
  puts $stream [join $chains ",\n"]
  puts $stream "\]}"
  close $stream
}
