read_db $::env(PICTURE_DB)

# CHANGED AREA
# The ECO's cells and their nets are highlighted over the placed cells, with
# the other signal wires hidden.
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set new_cells {}
set new_nets {}
foreach inst [$block getInsts] {
  if {[string match u_eco_* [$inst getName]] || [string match u_regs.eye_freeze* [$inst getName]]} {
    lappend new_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        lappend new_nets [$net getName]
      }
    }
  }
}
foreach name [lsort -unique $new_cells] {
  gui::highlight_inst $name 0
}
foreach name [lsort -unique $new_nets] {
  gui::highlight_net $name 1
}
set hidden {}
foreach layer {M1 M6 M7 M8 M9 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 700 -area $area {*}$hidden \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PICTURE_PNG)
puts "[llength [lsort -unique $new_cells]] cells and [llength [lsort -unique $new_nets]] nets highlighted"
