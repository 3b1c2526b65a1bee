set design kaval_smj
set macro_masters {fakeram_256x128}
set block_abstracts [list $::env(PIPE_ABSTRACT)]
set block_models {}
source [file join [file dirname [info script]] .. lib setup.tcl]

# the pipe's timing view of each corner: the routed views beside its routed abstract, else the placed slow view
set pipe_views [file dirname $::env(PIPE_ABSTRACT)]
foreach corner $corners {
  set pipe_model_$corner $pipe_views/smj_pipe_placed_SS.lib
  if {[string match *_routed.lef $::env(PIPE_ABSTRACT)]} {
    set pipe_model_$corner $pipe_views/smj_pipe_$corner.lib
  }
  if {[llength $corners] > 1} {
    read_liberty -corner $corner [set pipe_model_$corner]
  } else {
    read_liberty [set pipe_model_$corner]
  }
}

set pipe_master smj_pipe
set result_master fakeram_256x128

# signals on M2 to M7, M8 and M9 carry power only
set signal_layers M2-M7
set route_bottom_layer M2
set route_top_layer M7
set clock_layers M4-M7
