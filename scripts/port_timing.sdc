# PORT TIMING OF THE BLOCK AND ITS MODEL
# Delays count from the clock edge at the clock port, so that the block and its
# model are constrained alike. Scan is off, as in the functional mode that the
# models were written in.
set_case_analysis 0 [get_ports scan_en]

# CLOCKS
set clk_period [expr {[info exists ::env(PORT_PERIOD)] ? $::env(PORT_PERIOD) : 888.9}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DRIVERS AND LOADS
# The clock ports have no driver, as in the sessions that wrote the models.
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

# PORT DELAYS
set clk_inputs [get_ports {rec_* chain_in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {out_* chain_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set pclk_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* scan_in[7]}]
set pclk_outputs [get_ports {apb_rdata* apb_ready apb_slverr scan_out[7]}]
set_input_delay -clock clk 0 $clk_inputs
set_output_delay -clock clk 0 $clk_outputs
set_input_delay -clock pclk 0 $pclk_inputs
set_output_delay -clock pclk 0 $pclk_outputs

# RESETS
# Both resets are asynchronous and released through synchronizers, so the
# models carry no arcs for them.
set_false_path -from [get_ports {rst_n presetn}]
