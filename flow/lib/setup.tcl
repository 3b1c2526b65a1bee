set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir
set_thread_count $::env(THREADS)

# technology, cells and macros; the list serves the extraction too (extract_wires)
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_files $platform_dir/lef/$macro.lef
}
lappend lef_files {*}$block_abstracts
foreach lef $lef_files {
  read_lef $lef
}

# liberty by corner: a stage that times several names them in corners before this file,
# one that names none reads the slow corner alone, without corner names
if {![info exists corners]} {
  set corners {SS}
}
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set library [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
      read_liberty {*}$corner_option $library
    }
  }
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/$macro.lib
  }
  foreach model $block_models {
    read_liberty {*}$corner_option $model
  }
}

source [file join [file dirname [info script]] procs.tcl]
