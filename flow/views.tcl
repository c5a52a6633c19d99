source flow/settings.tcl
set build $::env(FLOW_BUILD)
set views $build/views
set func_sdc constraints/func.sdc

# ABSTRACT AND NETLIST
# Without a corner this session writes the views that every corner shares.
if {![info exists ::env(VIEW_CORNER)]} {
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/amorgos_fme.lef
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/amorgos_fme.v
  exit
}

# ONE CORNER
# With several corners loaded, every timing model would get the slow corner's
# clock-to-output, so each corner has a session of its own.
set timing_corners $::env(VIEW_CORNER)
source flow/backend_corners.tcl
read_db $build/6_final.odb

# CLOCK PORTS WITHOUT A DRIVER
# The timing model counts the clock port's driving cell into every arc, and
# the chip's clock tree drives the pin instead. The SDC's drivers therefore
# skip the clock ports in this session.
rename ::sta::set_driving_cell ::sta::set_driving_cell_on_ports
proc ::sta::set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_name $port] ni {clk pclk}} {
      lappend ports $port
    }
  }
  ::sta::set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
}
rename ::set_driving_cell ""
interp alias {} ::set_driving_cell {} ::sta::set_driving_cell

# PARASITICS AND TIMING MODEL
# The parasitics are read before the SDC, which picks its reference register
# from them, and again after it for the loads that it sets.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/amorgos_fme_$timing_corners.spef
read_spef $views/amorgos_fme_$timing_corners.spef
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $views/amorgos_fme_$timing_corners.spef
report_worst_slack -max
report_worst_slack -min
# The hand-off SDC is the functional mode as the models were timed, so its
# clock ports have no driver either.
if {$timing_corners eq "ss"} {
  write_sdc -no_timestamp $views/amorgos_fme.sdc
}
write_timing_model -library_name amorgos_fme_$timing_corners -cell_name amorgos_fme $views/amorgos_fme_$timing_corners.lib
