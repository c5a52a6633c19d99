source flow/settings.tcl
set build $::env(FLOW_BUILD)
set views $build/views
# Intermediate files (input slews, early arcs, run-time library copies) go to a
# scratch folder beside the views, so that the views folder holds only the
# block's own hand-off views.
set scratch $build/views_scratch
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
# clock-to-output, so each corner has sessions of its own.
set timing_corners $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)

# EARLY LIBRARIES
# A model arc has one delay, from the late analysis, while the block's early
# analysis takes the smaller end of each pin's capacitance range. The early
# step therefore reads copies of the cell libraries whose ranges are closed to
# their smaller end, and its model gives the early clock-to-output.
if {$step eq "early"} {
  set early_libraries $scratch/early_libraries_$timing_corners
  file delete -force $early_libraries
  file mkdir $early_libraries
  rename ::read_liberty ::read_liberty_as_given
  proc ::read_liberty {args} {
    global early_libraries
    set source [lindex $args end]
    set copy $early_libraries/[file tail [regsub {\.gz$} $source ""]]
    set channel [open $source rb]
    if {[string match *.gz $source]} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    regsub -all {(rise|fall)_capacitance_range\s*\(\s*([^,\s]+)\s*,\s*[^)\s]+\s*\)} $text {\1_capacitance_range (\2, \2)} text
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    ::read_liberty_as_given {*}[lrange $args 0 end-1] $copy
  }
}

source flow/backend_corners.tcl
read_db $build/6_final.odb
set spef $views/amorgos_fme_$timing_corners.spef
set slews $scratch/input_slews_$timing_corners.tcl

# INPUT SLEWS
# The timing model counts a port's driving cell and load into every arc, where
# the chip's own netlist drives and loads the pins. The first session times the
# SDC's drivers through each input's net and keeps only the slews that they
# give, since the setup and hold arcs are written for one input slew.
if {$step eq "slews"} {
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $func_sdc
  read_spef $spef
  report_worst_slack -max
  set channel [open $slews w]
  foreach port [all_inputs -no_clocks] {
    foreach side {min max} {
      puts $channel [format "set_input_transition -%s %.2f \[get_ports {%s}\]" $side \
        [get_property $port slew_$side] [get_full_name $port]]
    }
  }
  close $channel
  exit
}

# PORTS WITHOUT DRIVERS AND LOADS
foreach command {set_driving_cell set_load} {
  proc ::sta::$command {args} {}
  rename ::$command ""
  interp alias {} ::$command {} ::sta::$command
}

# TIMING MODEL
# The parasitics are read before the SDC, which picks its reference register
# from them, and again after it.
read_spef $spef
set ::clock_tree_built 1
read_sdc $func_sdc
source $slews
# The resets are asserted asynchronously and released through synchronizers.
# Their bound in the SDC is a path delay from the pin, which the model would
# turn into setup arcs, so the models carry no arcs for them.
set_false_path -from [get_ports {rst_n presetn}]
read_spef $spef
report_worst_slack -max
report_worst_slack -min
if {$step eq "early"} {
  write_timing_model -library_name amorgos_fme_${timing_corners}_early -cell_name amorgos_fme \
    $scratch/amorgos_fme_${timing_corners}_early_arcs.lib
  # The library copies are the kit's cells, not the block's: they leave no trace.
  file delete -force $early_libraries
  exit
}
# The hand-off SDC is the functional mode as the models were timed, so its
# ports have no drivers or loads either.
if {$timing_corners eq "ss"} {
  write_sdc -no_timestamp $views/amorgos_fme.sdc
}
write_timing_model -library_name amorgos_fme_$timing_corners -cell_name amorgos_fme $views/amorgos_fme_$timing_corners.lib
