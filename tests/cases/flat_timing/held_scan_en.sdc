create_clock -name clk -period 909 [get_ports clk]
set_input_delay -clock clk 100 [get_ports {rst scan_en d scan_in*}]
set_output_delay -clock clk 100 [get_ports {q scan_out*}]
set_case_analysis 1 [get_ports scan_en]
