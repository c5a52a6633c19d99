# Power of a placed database with its clock tree, at TT in the functional mode,
# for judging a measure before routing: wires are estimated from placement, and
# pin activity is a sign-off power run's workload activity (pins of that
# netlist that this one lacks are propagated by the timer). Writes an instance
# table in the layout of sign-off's power/instances.tsv and the netlist, for
# scripts/power_breakdown.py.
set timing_corners {tt}
source flow/settings.tcl
source flow/backend_corners.tcl
read_db $::env(TREE_DB)
source flow/parasitics.tcl
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
namespace eval ::so {}
source $::env(TREE_ACTIVITY)

set out $::env(TREE_OUT)
file mkdir $out
write_verilog $out/netlist.v
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power
