set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir
set_thread_count $::env(THREADS)

# technology, cells and macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach abstract $block_abstracts {
  read_lef $abstract
}

# slow corner
foreach vt {RVT LVT SLVT} {
  foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    read_liberty $library
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
foreach model $block_models {
  read_liberty $model
}

source [file join [file dirname [info script]] procs.tcl]
