source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 800 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
set clk_outside [at_mean_arrival clk]

set_input_delay {*}$clk_outside -max 400 [get_ports rec_*]
set_input_delay {*}$clk_outside -min 0 [get_ports rec_*]

set_output_delay {*}$clk_outside -max 400 [get_ports out_*]
set_output_delay {*}$clk_outside -min 0 [get_ports out_*]

set_input_delay {*}$clk_outside -max 445 [get_ports chain_in_*]
set_input_delay {*}$clk_outside -min 0 [get_ports chain_in_*]

set_output_delay {*}$clk_outside -max 490 [get_ports chain_out_*]
set_output_delay {*}$clk_outside -min 0 [get_ports chain_out_*]

# APB PORTS
set pclk_outside [at_mean_arrival pclk]

set_input_delay {*}$pclk_outside -max 2000 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]

set_output_delay {*}$pclk_outside -max 2000 [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {apb_rdata* apb_ready apb_slverr}]

# SCAN PORTS
# Chains 0 to 6 shift on clk and chain 7 on pclk.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$clk_outside -max 400 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 400 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

set_input_delay {*}$pclk_outside -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[7]}]

# RESETS
# rst_n and presetn are asserted asynchronously and reach only the cleared
# stages of their reset synchronizers. The bound keeps both copies of rst_n
# (clk and pclk) within half a core cycle of the pin, 400 ps at 800 ps, so
# that the core and the APB front end enter reset in the same core cycle.
# Removal is left to the synchronizers, so hold is not checked.
set_max_delay -ignore_clock_latency 400 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB HANDSHAKE
# The request and acknowledge levels cross through two-stage synchronizers, and
# the address, data and response beside them are held until the far side has
# seen the level. One core cycle bounds every crossing path, which is less than
# the two cycles the synchronizer takes, so the held values are settled when
# they are sampled. At 800 ps the bound is one core cycle still, half the two
# cycles (1,600 ps) that the clk synchronizer takes and far inside the pclk
# synchronizer's 10 ns. Hold does not apply between asynchronous clocks.
set_max_delay -ignore_clock_latency 800 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
