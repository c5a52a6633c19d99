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

# GATED CLOCKS
# The activity run's netlist may lack this one's gates, or name their trees
# otherwise. With TREE_GATES (lines of gate instance and the share of clk edges
# it passes, from power/gate_duty.sh), every pin of each gate's tree down to
# its clock pins takes the clock's activity scaled by that share.
if {[info exists ::env(TREE_GATES)] && $::env(TREE_GATES) ne ""} {
  set block [ord::get_db_block]
  lassign $::so::activity(clk) clock_rate clock_duty
  set stream [open $::env(TREE_GATES)]
  set gated_pins 0
  while {[gets $stream line] >= 0} {
    lassign $line name share
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
      error "gate $name is not in the database"
    }
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        sta::set_power_pin_activity $pin [expr {$clock_rate * $share}] [expr {$clock_duty * $share}]
        incr gated_pins
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          lappend queue [$output getNet]
        }
      }
    }
  }
  close $stream
  puts "gated clock pins annotated: $gated_pins"
}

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
