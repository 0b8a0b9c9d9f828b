# Floorplan

set block [ord::get_db_block]

# outline
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# find the macros by instance name
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^u_(bank\d|link)\.u_(tag|data\d|ram)\.u_macro$} $name -> owner part]} {
    error "macro $name is not in the floorplan"
  }
  dict set macros $owner.$part $inst
}
if {[dict size $macros] != 13} {
  error "found [dict size $macros] macros, expected 13"
}

# take the pair, band and channel sizes from the macro outlines
set data_master [[dict get $macros bank0.data0] getMaster]
set tag_master [[dict get $macros bank0.tag] getMaster]
set dbu [$block getDbUnitsPerMicron]
set data_width [expr {[$data_master getWidth] / double($dbu)}]
set data_height [expr {[$data_master getHeight] / double($dbu)}]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set pair_width [expr {2 * $data_width + $channel_width}]
set band_bottom [expr {$core_margin + $data_height}]
set band_top [expr {$core_top - $data_height}]

# place each bank's data pair in its corner, pin edges facing the shared channel
# North pairs keep the read data pins low and south pairs are their mirror image, so the
# read data leaves every channel at its mouth in the middle band.
set corners {
  bank0 {west north}
  bank1 {east north}
  bank2 {west south}
  bank3 {east south}
}
dict for {bank corner} $corners {
  lassign $corner side row
  if {$side eq "west"} {
    set left $core_margin
  } else {
    set left [expr {$core_right - $pair_width}]
  }
  if {$row eq "north"} {
    set bottom $band_top
    set orientations {MY R0}
    set tag_bottom [expr {$band_top - $mouth_gap - $tag_height}]
  } else {
    set bottom $core_margin
    set orientations {R180 MX}
    set tag_bottom [expr {$band_bottom + $mouth_gap}]
  }
  place_macro -macro_name [[dict get $macros $bank.data0] getName] \
    -location [list $left $bottom] -orientation [lindex $orientations 0]
  place_macro -macro_name [[dict get $macros $bank.data1] getName] \
    -location [list [expr {$left + $data_width + $channel_width}] $bottom] \
    -orientation [lindex $orientations 1]

  # put the tag macro at the channel mouth, pins toward the die centre
  set tag_left [expr {$left + $data_width + ($channel_width - $tag_width) / 2}]
  if {$side eq "west"} {
    set tag_orientation [expr {$row eq "north" ? "MY" : "R180"}]
  } else {
    set tag_orientation [expr {$row eq "north" ? "R0" : "MX"}]
  }
  place_macro -macro_name [[dict get $macros $bank.tag] getName] \
    -location [list $tag_left $tag_bottom] -orientation $tag_orientation
}

# put the link macro at the centre, under the mouth of the north gap
set link_left [expr {$core_margin + ($core_width - $tag_width) / 2}]
place_macro -macro_name [[dict get $macros link.ram] getName] \
  -location [list $link_left [expr {$band_top - $mouth_gap - $tag_height}]] -orientation R0

foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
}

# Place the pins where the committed pin order puts them. The neighbours hold that order since
# release 1.0, so a change of the netlist must not move them; with PIN_ORDER_FILE empty the pins
# are placed afresh by side, as they first were.
set pin_order_file [expr {[info exists ::env(PIN_ORDER_FILE)] ? $::env(PIN_ORDER_FILE) : ""}]
if {$pin_order_file ne ""} {
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set placed 0
  set handle [open $pin_order_file]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string match "port,*" $line] || $line eq ""} {
      continue
    }
    lassign [split $line ,] name direction side layer_name position x y

    # leave the supply pins to the grid
    if {$side eq "area"} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin order names $name, which the netlist does not have"
    }
    if {![dict exists $pin_shapes $layer_name]} {
      error "pin order puts $name on $layer_name, which has no pin shape"
    }
    # Take the place along the edge from the pin order and set the shape against the die edge,
    # since the order gives shape centres to 1 nm and some shapes are one unit off centre.
    lassign [dict get $pin_shapes $layer_name] left bottom right top
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    switch $side {
      west {set x [expr {[$die xMin] - $left}]}
      east {set x [expr {[$die xMax] - $right}]}
      south {set y [expr {[$die yMin] - $bottom}]}
      north {set y [expr {[$die yMax] - $top}]}
      default {error "pin order puts $name on side $side"}
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {$x + $left}] [expr {$y + $bottom}] \
      [expr {$x + $right}] [expr {$y + $top}]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  close $handle
  set ports [llength [$block getBTerms]]
  if {$placed != $ports} {
    error "pin order places $placed pins of $ports ports"
  }
  puts "floorplan: $placed pins placed as $pin_order_file gives them"
} else {
  # pins by side: indices west, results east, AXI north, clocks, resets and test south
  set band_low [expr {$band_bottom + $macro_halo}]
  set band_high [expr {$band_top - $macro_halo}]
  set gap_low [expr {$core_margin + $pair_width + $macro_halo}]
  set gap_high [expr {$core_right - $pair_width - $macro_halo}]
  set pin_sides [list \
    left:$band_low-$band_high {idx_*} \
    right:$band_low-$band_high {res_*} \
    top:$gap_low-$gap_high {m_axi_*} \
    bottom:$gap_low-$gap_high {*_clk *_rst_n test_mode scan_*}]
  foreach {region patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_name $port]
      }
    }
    set_io_pin_constraint -pin_names $names -region $region
  }

  # keep each wide bus in bit order along its edge
  foreach bus {idx_index res_data m_axi_rdata m_axi_araddr scan_in scan_out} {
    set_io_pin_constraint -pin_names [get_ports $bus*] -group -order
  }
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
}

# cut the rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
