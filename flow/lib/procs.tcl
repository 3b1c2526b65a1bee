proc open_stage {stage} {
  global results_dir platform_dir
  read_db $results_dir/$stage.odb
  if {[info exists ::env(SDC)] && [file exists $::env(SDC)]} {
    read_sdc $::env(SDC)
  }
  source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
  global results_dir
  write_db $results_dir/$stage.odb
  write_def $results_dir/$stage.def
  puts "saved $results_dir/$stage.odb and $stage.def"
}

# input nets that two macros have in common
proc shared_input_nets {first second} {
  set nets {}
  foreach term [$first getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      dict set nets [[$term getNet] getName] 1
    }
  }
  set count 0
  foreach term [$second getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [dict exists $nets [[$term getNet] getName]]} {
      incr count
    }
  }
  return $count
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}
