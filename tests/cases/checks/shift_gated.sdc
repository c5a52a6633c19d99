create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 1 [get_ports scan_en]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock clk -max 3000 [get_ports {scan_in d enable}]
set_input_delay -clock clk -min 0 [get_ports {scan_in d enable}]
set_output_delay -clock clk -max 3000 [get_ports scan_out]
set_output_delay -clock clk -min 0 [get_ports scan_out]
