# clock pins of the macros, taken off their net before the tree is built: {pin net}
proc detach_macro_clock_pins {master pins} {
  set detached {}
  foreach inst [insts_of_masters "^$master\$"] {
    foreach pin $pins {
      set term [$inst findITerm $pin]
      if {[$term getNet] ne "NULL"} {
        lappend detached [list $term [$term getNet]]
        $term disconnect
      }
    }
  }
  return $detached
}

proc term_center {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# each detached macro clock pin joins the nearest leaf net of a register tree, a few pins a leaf: the tree of the
# given clock port where a level has several (found through buffers and inverters by clock_port_of), or of every
# scan flop for "" where one clock reaches all of them through a clock gate
proc hang_on_clock_tree {detached clock pins_per_leaf} {
  set leaves {}
  foreach inst [insts_of_masters {^SDFH}] {
    set term [$inst findITerm CLK]
    if {$clock ne "" && [clock_port_of $term] ne $clock} {
      continue
    }
    set net [$term getNet]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        dict set leaves [$net getName] [list $net {*}[term_center $driver]]
      }
    }
  }
  set used {}
  foreach entry $detached {
    lassign $entry term source
    lassign [term_center $term] x y
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
      lassign $leaf net leaf_x leaf_y
      if {[dict exists $used $name] && [dict get $used $name] >= $pins_per_leaf} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    $term connect [lindex [dict get $leaves $best] 0]
    dict incr used $best
  }
  puts "[llength $detached] macro clock pins on [dict size $used] leaf nets of the register tree"
}
