# FLOORPLAN
set core_utilization 0.52
set aspect_ratio 1.5
set keepout_box {-5.0 25.0 5.0 35.0} ;# x from the vertical midline, y from the south edge
set record_channel 20.0 ;# between record A and record B, and again between the eye stacks
set eye_channel 20.0
set macro_gap 0.192 ;# between neighbouring SRAMs, clear of their M4 rails
set macro_halo 2.0
set chain_band_y 38.0 ;# centre of the chain pins on the west and east edges

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# SCAN
set scan_chains {clk 7 pclk 1}

# PLACEMENT
set place_density 0.62
