# the clock port that a pin's net reaches upstream through buffers and inverters, or "" for none
proc clock_port_of {term} {
  set net [$term getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] || [[$candidate getMTerm] getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# scan flops grouped by the clock port that reaches their clock pin
proc flops_by_clock {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_port_of [$flop findITerm CLK]] $flop
  }
  return $groups
}

# a first synchronizer stage: its data comes, through buffers at most, from a flop of another clock
proc is_first_sync_stage {flop clock_of} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[dict exists $clock_of [$driver getName]]} {
      return [expr {[dict get $clock_of [$driver getName]] ne [dict get $clock_of [$flop getName]]}]
    }
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[lindex [lmap term [$driver getITerms] {if {![$term isInputSignal]} continue; set term}] 0] getNet]
  }
  return 0
}

# chains by location on the given port numbers: equal vertical slices, each walked in an even number
# of lanes that start north from the south edge, where the scan ports are, and come back to it
proc stitch_chains_south {flops chain_ports lane_count scan_enable scan_in scan_out clock_of} {
  set block [ord::get_db_block]
  set placed {}
  foreach flop $flops {
    lappend placed [list $flop {*}[cell_center $flop]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  set chain_count [llength $chain_ports]
  set enable_net [port_net $scan_enable]
  foreach flop $flops {
    [$flop findITerm SE] connect $enable_net
  }

  set chains {}
  set first 0
  set index 0
  foreach chain $chain_ports {
    set size [expr {$total / $chain_count + ($index < $total % $chain_count ? 1 : 0)}]
    set slice [lrange $placed $first [expr {$first + $size - 1}]]
    incr first $size
    incr index
    set order {}
    set lane_first 0
    for {set lane 0} {$lane < $lane_count} {incr lane} {
      set lane_size [expr {$size / $lane_count + ($lane < $size % $lane_count ? 1 : 0)}]
      set members [lrange $slice $lane_first [expr {$lane_first + $lane_size - 1}]]
      incr lane_first $lane_size
      set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -integer $direction -index 2 $members] {
        lappend order [lindex $entry 0]
      }
    }

    # a chain must not end on a synchronizer's first stage, whose output may be metastable
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [is_first_sync_stage [lindex $order $last] $clock_of]} {
      incr last -1
    }
    if {$last < [llength $order] - 1} {
      set moved [lindex $order $last]
      set order [linsert [lreplace $order $last $last] end $moved]
    }

    set net [port_net "$scan_in\[$chain\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_chain${chain}_[$flop getId]"]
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
    set out_port [$block findBTerm "$scan_out\[$chain\]"]
    $out_port disconnect
    odb::dbNet_destroy $out_net
    $out_port connect $net
    lappend chains $order
  }
  return $chains
}

# chains of a block as its own chain file lists them: {chain {length inversions flops}}
proc read_block_chains {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set chains [dict create]
  set entry_start "\{\"chain\": "
  foreach piece [lrange [split [string map [list $entry_start \x01] $text] \x01] 1 end] {
    if {![regexp {^(\d+), "scan_in": "[^"]*", "scan_out": "[^"]*", "length": (\d+), "inversions": (\d+)} $piece -> chain length inversions]} {
      error "$file: a chain entry of an unknown form"
    }
    regexp {"flops": \[(.*)\]\s*\}} $piece -> listed
    set flops [regexp -all -inline {"(?:[^"\\]|\\.)*"} $listed]
    if {[llength $flops] != $length} {
      error "$file: chain $chain lists [llength $flops] flops for a length of $length"
    }
    dict set chains $chain [list $length $inversions $flops]
  }
  if {[dict size $chains] == 0} {
    error "$file lists no chain"
  }
  return $chains
}

# the next scan stop after a net: a scan flop, a block's scan input or a scan output port
proc next_stop {net inversions scan_in scan_out} {
  set stops {}
  foreach port [$net getBTerms] {
    if {[string match "$scan_out\\\[*" [$port getName]]} {
      lappend stops [list port $port $inversions]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal] && [[$term getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    set pin [[$term getMTerm] getName]
    if {[$master isBlock] && [string match "$scan_in\\\[*" $pin]} {
      lappend stops [list block $term $inversions]
    } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend stops [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      set step [string match INV* [$master getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stops {*}[next_stop [$output getNet] [expr {$inversions + $step}] $scan_in $scan_out]
        }
      }
    }
  }
  return $stops
}

# every chain from its input port to its output port, through the blocks' own chains, with its clock
proc write_chain_description {file chain_count clock_of_chain scan_enable scan_in scan_out block_chain_file} {
  set block [ord::get_db_block]
  set block_chains [read_block_chains $block_chain_file]
  set entries {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    set inversions 0
    set names {}
    set passes {}
    while 1 {
      set stops [next_stop $net $inversions $scan_in $scan_out]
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
      if {$kind eq "flop"} {
        lappend names [json_string [string map {\\ {}} [$stop getName]]]
        incr inversions
        set net [[$stop findITerm QN] getNet]
        continue
      }
      set inst [$stop getInst]
      regexp {\[(\d+)\]$} [[$stop getMTerm] getName] -> block_chain
      if {![dict exists $block_chains $block_chain]} {
        error "chain $chain: [$inst getName] has no chain $block_chain in $block_chain_file"
      }
      lassign [dict get $block_chains $block_chain] length block_inversions block_flops
      lappend passes [format "{\"instance\": %s, \"chain\": %d, \"length\": %d, \"inversions\": %d}" \
        [json_string [$inst getName]] $block_chain $length $block_inversions]
      foreach flop $block_flops {
        lappend names "\"[$inst getName]/[string range $flop 1 end]"
      }
      incr inversions $block_inversions
      set net [[$inst findITerm "$scan_out\[$block_chain\]"] getNet]
    }
    set clock [dict get $clock_of_chain $chain]
    set entry [format "    {\"chain\": %d, \"scan_in\": %s, \"scan_out\": %s, \"clock\": %s, \"length\": %d, \"inversions\": %d" \
      $chain [json_string "$scan_in\[$chain\]"] [json_string "$scan_out\[$chain\]"] [json_string $clock] \
      [llength $names] $inversions]
    if {[llength $passes] > 0} {
      append entry ",\n     \"blocks\": \[[join $passes {, }]\], \"block_chains\": [json_string [file normalize $block_chain_file]]"
    }
    append entry ",\n     \"flops\": \[\n      [join $names ",\n      "]\n     \]}"
    lappend entries $entry
    puts "chain $chain on $clock: [llength $names] flops, [llength $passes] block chains, $inversions inversions"
  }
  set stream [open $file w]
  puts $stream "{\"clock\": \"clk\", \"scan_enable\": [json_string $scan_enable],"
  puts $stream " \"asynchronous_reset_flops\": \"none: the reset synchronizers' flops, the only ones with an asynchronous reset, are left out of every chain\","
  puts $stream " \"chains\": \["
  puts $stream [join $entries ",\n"]
  puts $stream "\]}"
  close $stream
}
