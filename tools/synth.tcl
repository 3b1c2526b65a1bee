set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# flops map to DFFHQN, whose scan twin is SDFH; scan and clock gates come from later steps
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_wns > $out/timing.txt
report_tns >> $out/timing.txt
report_checks -path_count 5 >> $out/timing.txt
write_netlist $out/synth.v
