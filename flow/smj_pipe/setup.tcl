set design smj_pipe
set macro_masters {fakeregfile_32x46}
set block_abstracts {}
set block_models {}
source [file join [file dirname [info script]] .. lib setup.tcl]

# queue macros of the two sides, by their hierarchy
set queue_master fakeregfile_32x46
set queue_a_pattern {*u_a_queue*}
set queue_b_pattern {*u_b_queue*}

# signals on M2 to M6, power pins on M6
set signal_layers M2-M6
set clock_layers M4-M6
