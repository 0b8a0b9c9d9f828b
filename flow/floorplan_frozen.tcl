# Floorplan taken from the A0 layout

set block [ord::get_db_block]

# take outline, rows, tracks, pins and macro places from the A0 floorplan
read_def -floorplan_initialize $::env(FLOORPLAN_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Stop on a macro or port that the A0 floorplan left without a place. The reader only
# warns about them, and the placer would then move them freely.
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "macro [$inst getName] has no place in the A0 floorplan"
  }
  $inst setPlacementStatus FIRM
  incr macros
}
if {$macros != 13} {
  error "found $macros macros, expected 13"
}
foreach bterm [$block getBTerms] {
  set shapes 0
  foreach bpin [$bterm getBPins] {
    incr shapes [llength [$bpin getBoxes]]
  }
  if {$shapes == 0} {
    error "port [$bterm getName] has no pin in the A0 floorplan"
  }
}
puts "floorplan: $macros macros and [llength [$block getBTerms]] ports placed as in A0"

# cut the rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
