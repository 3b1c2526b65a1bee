source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib chains.tcl]
source [file join [file dirname [info script]] .. lib ports.tcl]
open_stage place

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFHQN*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops, spread again around their wider outlines at the placement's density
set flops [replace_with_scan_flops]
puts "scan flops: [llength $flops]"
global_placement -incremental -timing_driven -density 0.65

# eight chains of clk flops on ports 48 to 55 and one of ring_clk flops on port 56, about 1,200 flops each at most;
# the reset synchronizers' flops keep their asynchronous clear and stay out of the chains
set groups [flops_by_clock $flops]
if {[lsort [dict keys $groups]] ne {clk ring_clk}} {
  error "scan flops on clocks [dict keys $groups], not clk and ring_clk"
}
set clock_of [dict create]
dict for {clock members} $groups {
  foreach flop $members {
    dict set clock_of [$flop getName] $clock
  }
}
set scan_chain_limit 1200
set core_chains [stitch_chains_south [dict get $groups clk] {48 49 50 51 52 53 54 55} 4 scan_en scan_in scan_out $clock_of]
set ring_chains [stitch_chains_south [dict get $groups ring_clk] {56} 2 scan_en scan_in scan_out $clock_of]
foreach chain [concat $core_chains $ring_chains] {
  if {[llength $chain] > $scan_chain_limit} {
    error "a chain of [llength $chain] flops is over $scan_chain_limit"
  }
}

# the top's chain ports on the south edge, below each chain's first and last flop, or beside the nearest free
# place where another south pin is already there (ring pins and the pipes' chain ports share the edge; a first
# version left the pipes' chain ports out of that list, and a top chain's port landed on one of them, GRT-0080)
set pin_step 0.432
set top_chain_ports {48 49 50 51 52 53 54 55 56}
set block [ord::get_db_block]
set taken {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction port] && $port in $top_chain_ports} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= 0} {
        lappend taken [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}
proc free_edge_x {x taken step} {
  for {set shift 0} {$shift < 100} {incr shift} {
    foreach candidate [list [expr {$x + $shift * $step}] [expr {$x - $shift * $step}]] {
      set clear 1
      foreach other $taken {
        if {abs($other - $candidate) < $step} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "no free place on the south edge near $x um"
}
foreach chain [concat $core_chains $ring_chains] port $top_chain_ports {
  foreach name [list "scan_in\[$port\]" "scan_out\[$port\]"] flop [list [lindex $chain 0] [lindex $chain end]] {
    set x [free_edge_x [ord::dbu_to_microns [lindex [cell_center $flop] 0]] $taken $pin_step]
    lappend taken $x
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  }
}

# a buffer at every port that meets logic or a pipe's pin: the pipes' chain ports, the result port's
# handshake, the ring's valid and the ring's asynchronous reset; the ECO repairs the input ports' paths again,
# so only a protected buffer counts as one
buffer_ports_at_blocks BUFx4_ASAP7_75t_R 1

# scan enable tree and chain wires
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

set enable_loads [llength [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms]]
puts "scan_en port drives $enable_loads pins"
set clock_of_chain [dict create 56 ring_clk]
for {set chain 0} {$chain < 56} {incr chain} {
  dict set clock_of_chain $chain clk
}
write_chain_description $results_dir/scan_chains.json 57 $clock_of_chain scan_en scan_in scan_out \
  [file join [file dirname $::env(PIPE_ABSTRACT)] scan_chains.json]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
save_stage scan
