set design kaval_smj
set macro_masters {fakeram_256x128}
set block_abstracts [list $::env(PIPE_ABSTRACT)]
set block_models {}
set pipe_model [file join [file dirname $::env(PIPE_ABSTRACT)] smj_pipe_placed_SS.lib]
if {[file exists $pipe_model]} {
  lappend block_models $pipe_model
}
source [file join [file dirname [info script]] .. lib setup.tcl]

set pipe_master smj_pipe
set result_master fakeram_256x128

# signals on M2 to M7, M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7
