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

# each detached pin joins the nearest leaf buffer of the register tree that its own net fed, a few pins a buffer
proc hang_on_register_tree {detached pins_per_leaf} {
  set leaves {}
  foreach flop [insts_of_masters {^SDFH}] {
    set net [[$flop findITerm CLK] getNet]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        dict set leaves [$net getName] [list $net {*}[term_center $term]]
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
