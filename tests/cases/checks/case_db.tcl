# Run with CASE_NETLIST, CASE_TOP, CASE_OUT and FLOW_HOME set.
source flow/libs.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog $::env(CASE_NETLIST)
link_design $::env(CASE_TOP)

initialize_floorplan -die_area "0 0 21.6 21.6" -core_area "1.08 1.08 20.52 20.52" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.5 -skip_initial_place
detailed_placement
check_placement
write_db $::env(CASE_OUT)
