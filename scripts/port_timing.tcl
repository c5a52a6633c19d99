# Environment: PORT_SOURCE (block or model), PORT_CORNER (ss, tt or ff),
# PORT_SDC, PORT_OUT, FLOW_HOME, and PORT_DB with PORT_SPEF for a block or
# PORT_LIB with PORT_LIB_EARLY (optional) for a model. Writes one line a port
# bit, then an END line.
proc fail_check {message} {
  puts "FAIL port_timing: $message"
  exit 1
}

proc env_value {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

set source [env_value PORT_SOURCE]
set corner [env_value PORT_CORNER]
set sdc_file [env_value PORT_SDC]
set out_file [env_value PORT_OUT]
if {$source ni {block model}} {
  fail_check "PORT_SOURCE must be block or model, not '$source'"
}
if {$corner ni {ss tt ff}} {
  fail_check "PORT_CORNER must be ss, tt or ff, not '$corner'"
}
if {$out_file eq ""} {
  fail_check "PORT_OUT is not set"
}
set inputs [list $sdc_file]
if {$source eq "block"} {
  lappend inputs [env_value PORT_DB]
} else {
  lappend inputs [env_value PORT_LIB]
  set early_lib [env_value PORT_LIB_EARLY]
  if {$early_lib ne ""} {
    lappend inputs $early_lib
  }
}
foreach file $inputs {
  if {$file eq "" || ![file readable $file]} {
    fail_check "cannot read '$file'"
  }
}
set spef_file [env_value PORT_SPEF]
if {$spef_file ne "" && ![file readable $spef_file]} {
  fail_check "cannot read SPEF '$spef_file'"
}

# LIBRARIES
# The model is timed in standalone sta, which has no message suppression.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {args} {}
}
set timing_corners $corner
source flow/backend_corners.tcl

# BLOCK
# The models hold each corner's delays without OCV derates, which the chip
# applies to them as to its own cells, so both are timed without derates.
# Without a SPEF the wires are estimated from placement.
if {$source eq "block"} {
  read_db $::env(PORT_DB)
  if {$spef_file ne ""} {
    read_spef $spef_file
  } else {
    source flow/parasitics.tcl
  }
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  if {$spef_file eq ""} {
    estimate_parasitics -placement
  }
  puts "parasitics: [expr {$spef_file ne "" ? $spef_file : "estimated from placement"}]"
}

# MODEL
# A wrapper with the model's ports, one instance and no wires of its own.
if {$source eq "model"} {
  # The early model, where there is one, serves the early analysis.
  if {$early_lib ne ""} {
    read_liberty -max $::env(PORT_LIB)
    read_liberty -min $early_lib
  } else {
    read_liberty $::env(PORT_LIB)
  }
  set cell [lindex [get_lib_cells -quiet */amorgos_fme] 0]
  if {$cell eq ""} {
    fail_check "no cell amorgos_fme in $::env(PORT_LIB)"
  }
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    if {$name in {VDD VSS}} {
      continue
    }
    set range ""
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  [get_property $port direction] $range$name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set wrapper [file rootname $out_file]_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module amorgos_fme_model ([join [lmap item $connections {regsub {^\.(\w+)\(.*} $item {\1}}] {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  amorgos_fme u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design amorgos_fme_model
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# PORTS
# The worst setup and hold slack of the paths that start at an input or end
# at an output, in ps, or "none" where no path is timed.
proc worst_slack {direction port side} {
  set ends [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path_end $ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
}

set lines {}
set ports [lmap object [get_ports *] {list [get_full_name $object] $object}]
foreach entry [lsort -dictionary -index 0 $ports] {
  lassign $entry port object
  set direction [get_property $object direction]
  if {$direction eq "input"} {
    set from_to -from
  } elseif {$direction eq "output"} {
    set from_to -to
  } elseif {$direction in {power ground}} {
    continue
  } else {
    fail_check "port $port has direction $direction"
  }
  lappend lines [format "%s %s max %s min %s" $port $direction \
    [worst_slack $from_to $object max] [worst_slack $from_to $object min]]
}
if {[llength $lines] == 0} {
  fail_check "no ports"
}
set channel [open $out_file w]
puts $channel [join $lines "\n"]
puts $channel "END $source $corner [llength $lines]"
close $channel
puts "PASS port_timing: $source $corner, [llength $lines] port bits written to $out_file"
