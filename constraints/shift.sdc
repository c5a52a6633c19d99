source /opt/signoff/sdc.tcl

# CLOCKS
# The tester shifts both chains' clocks at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN ENABLE
# Shift holds the enable high, so every scan flop takes SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their own delays get twice the margin.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CORE CLOCK PORTS
# The tester drives and strobes every port within 3 ns of the edge, which
# leaves 7 ns inside the block.
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {rec_* chain_in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {out_* chain_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$clk_outside -max 3000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# APB CLOCK PORTS
set pclk_outside [at_mean_arrival pclk]
set pclk_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* scan_in[7]}]
set pclk_outputs [get_ports {apb_rdata* apb_ready apb_slverr scan_out[7]}]

set_input_delay {*}$pclk_outside -max 3000 $pclk_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_inputs
set_output_delay {*}$pclk_outside -max 3000 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_outputs

# RESETS
# rst_n and presetn are asserted asynchronously and reach only the cleared
# stages of their reset synchronizers. The bound is the functional mode's.
# Removal is left to the synchronizers, so hold is not checked.
set_max_delay -ignore_clock_latency 450 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB HANDSHAKE
# The clocks stay asynchronous in shift, and no chain crosses between them.
# The crossing paths keep the functional mode's bound of one core cycle.
# Hold does not apply between asynchronous clocks.
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
