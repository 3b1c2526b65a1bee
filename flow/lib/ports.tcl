# port buffers of a level that holds hardened blocks: every port that switches meets a buffer before any
# logic, a hardened block's pin or an asynchronous set or reset pin counting as logic

# a load that a port may drive directly: a buffer or an inverter, a clock gate or a flop's data, clock or scan
# pin. Where later stages repair timing on the ports' paths, only a buffer that repair may not touch counts: at the
# top a repair took out the buffer that res_tready met at this stage and left the port on logic (layout run 10,
# electrical check).
proc port_load_is_plain {term protected_buffers_only} {
  set inst [$term getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  if {[regexp {^(BUF|HB|INV)} $name]} {
    return [expr {!$protected_buffers_only || [$inst isDoNotTouch]}]
  }
  if {[regexp {^ICG} $name]} {
    return 1
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    return [expr {[[$term getMTerm] getName] ni {RESETN SETN}}]
  }
  return 0
}

# one buffer at the port, placed at the port and left to legalization; the net at the port keeps the port's
# name, which the written netlist joins to the port
proc insert_port_buffer {port master} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set net [$port getNet]
  set name [regsub -all {\W} [$port getName] _]
  set buffer [odb::dbInst_create $block $master port_buffer_$name]
  if {[$port getIoType] eq "INPUT"} {
    set loads [odb::dbNet_create $block port_loads_$name]
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $loads
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $loads
  } else {
    if {[$net getName] eq [$port getName]} {
      $net rename port_driver_$name
    }
    set outer [odb::dbNet_create $block [$port getName]]
    $port disconnect
    $port connect $outer
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
  }
  set box [$port getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # the timing repair of later stages must neither remove nor resize it
  $buffer setDoNotTouch 1
}

# inputs that reach logic, and outputs whose net a hardened block drives or other loads share
# clock ports are left to the clock tree, which starts at them
proc buffer_ports_at_blocks {master_name {protected_buffers_only 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} {
      continue
    }
    set terms [$net getITerms]
    set needed 0
    if {[$port getIoType] eq "INPUT"} {
      foreach term $terms {
        if {![port_load_is_plain $term $protected_buffers_only]} {
          set needed 1
        }
      }
    } elseif {[$port getIoType] eq "OUTPUT"} {
      foreach term $terms {
        if {[[[$term getInst] getMaster] isBlock]} {
          set needed 1
        }
      }
      if {[llength $terms] > 1} {
        set needed 1
      }
    }
    if {$needed} {
      insert_port_buffer $port $master
      incr count
    }
  }
  puts "$count ports that meet logic or a hardened block got a buffer"
}
