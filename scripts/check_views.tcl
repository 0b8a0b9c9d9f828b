# Check of the hand-off views

# Read the abstract back and hold it, the netlist, the Liberty models and the pin order to one
# another: the same ports everywhere, each on the side that the floorplan gives its group, and
# each row of the pin order on a pin shape of the abstract.
set views_dir $::env(VIEWS_DIR)
set lef_file $::env(VIEWS_LEF)
set pins_file $::env(VIEWS_PINS)
set failures 0

proc fail {message} {
  incr ::failures
  puts "views check FAIL: $message"
}

# Return the names of a list that are missing from another, as a short text.
proc missing {names others} {
  set lost [lmap name $names {expr {$name in $others ? [continue] : $name}}]
  return "[llength $lost] ([join [lrange $lost 0 4] {, }][expr {[llength $lost] > 5 ? ", ..." : ""}])"
}

# read the abstract back
puts "views check: reading $lef_file"
read_lef $::env(TECH_LEF)
read_lef $lef_file
set master [[ord::get_db] findMaster glb]
if {$master eq "NULL"} {
  fail "no macro glb in $lef_file"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "views check: glb is %.3f x %.3f um, class %s" $width $height [$master getType]]
if {[$master getType] ne "BLOCK"} {
  fail "glb is of class [$master getType], not BLOCK"
}

# Compare the outline with the die of the routed layout.
set die_line [exec grep -m 1 {^DIEAREA} $::env(VIEWS_DEF)]
if {![regexp {\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $die_line -> x0 y0 x1 y1]} {
  fail "no die area in $::env(VIEWS_DEF)"
} elseif {abs(($x1 - $x0) / double($dbu) - $width) > 0.001 || abs(($y1 - $y0) / double($dbu) - $height) > 0.001} {
  fail "the outline differs from the routed die ($die_line)"
}

# collect the pin shapes of the abstract by port
set lef_ports {}
set shapes [dict create]
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend lef_ports $name
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
      set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      dict lappend shapes $name [list $layer $x $y]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
puts "views check: [llength $lef_ports] pins, supplies on [join $supply_layers {, }]"
if {$supply_layers ne "M9"} {
  fail "supply pins on $supply_layers, not on M9 alone"
}

# The abstract must block M1 to M7 over the die and M8 by the straps, and leave M9 open.
set obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr obstructions $layer
  if {$layer in {M1 M2 M3 M4 M5 M6 M7} && ([$box xMin] != 0 || [$box yMin] != 0 ||
      [$box xMax] != [$master getWidth] || [$box yMax] != [$master getHeight])} {
    fail "a blockage on $layer does not cover the die"
  }
}
puts "views check: blockages [join [lmap {layer count} $obstructions {format "%s %d" $layer $count}] {, }]"
if {[lsort [dict keys $obstructions]] ne {M1 M2 M3 M4 M5 M6 M7 M8}} {
  fail "blockages on [lsort [dict keys $obstructions]], not on M1 to M8"
}

# read the port declarations of the netlist, one bit each
set netlist_ports {}
set handle [open $views_dir/glb.v]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> high low name]} {
    if {$high eq ""} {
      lappend netlist_ports $name
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend netlist_ports "$name\[$bit\]"
      }
    }
  } elseif {[regexp {^\s*endmodule} $line]} {
    break
  }
}
close $handle
puts "views check: [llength $netlist_ports] ports in glb.v"

# hold the abstract and the netlist to each other
if {[lsort $netlist_ports] ne [lsort $lef_ports]} {
  fail "netlist ports missing from the abstract: [missing $netlist_ports $lef_ports];\
    abstract pins missing from the netlist: [missing $lef_ports $netlist_ports]"
}
set signal_ports [lmap name $netlist_ports {expr {$name in {VDD VSS} ? [continue] : $name}}]

# Hold each Liberty model to the netlist. The reset ports must have no arc in a functional
# model, because the top bounds them with the reset constraints of the views, and must have
# arcs in a shift model, where they are test inputs like the scan inputs.
set modes $::env(VIEWS_MODES)
set corners $::env(VIEWS_CORNERS)
set model_count 0
foreach mode $modes {
  foreach corner $corners {
    set lib_file $views_dir/glb_${mode}_$corner.lib
    if {![file exists $lib_file]} {
      fail "no model [file tail $lib_file]"
      continue
    }
    incr model_count
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set lib_ports [regexp -all -inline -line {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $text]
    set lib_ports [lmap {match name} $lib_ports {set name}]
    set reset_arcs [regexp -all -line {related_pin\s*:\s*"?(core|fabric)_rst_n"?} $text]
    foreach reset {core_rst_n fabric_rst_n} {
      set start [string first "pin(\"$reset\")" $text]
      set next [string first "pin(" $text [expr {$start + 1}]]
      if {$next < 0} {
        set next end
      }
      if {$start >= 0 && [string first "timing()" [string range $text $start $next]] >= 0} {
        incr reset_arcs
      }
    }
    puts "views check: [llength $lib_ports] pins in [file tail $lib_file], $reset_arcs arcs of the resets"
    if {[lsort $lib_ports] ne [lsort $signal_ports]} {
      fail "[file tail $lib_file]: netlist ports missing: [missing $signal_ports $lib_ports];\
        pins not in the netlist: [missing $lib_ports $signal_ports]"
    }
    if {$mode eq "func" && $reset_arcs} {
      fail "[file tail $lib_file] has $reset_arcs arcs on or from the reset ports"
    } elseif {$mode ne "func" && !$reset_arcs} {
      fail "[file tail $lib_file] has no arc of the reset ports"
    }
  }
}

# the other files of the delivery
set delivered [list glb_resets.sdc glb_resets_shift.sdc {*}[lmap mode $modes {format glb_%s.sdc $mode}] \
  {*}[lmap corner $corners {format glb_%s.spef $corner}]]
foreach name $delivered {
  if {![file exists $views_dir/$name] || [file size $views_dir/$name] == 0} {
    fail "$name is missing or empty"
  }
}

# Return the side of the floorplan for a port.
proc planned_side {name} {
  switch -regexp -- $name {
    {^(VDD|VSS)$} {return area}
    {^idx_} {return west}
    {^res_} {return east}
    {^m_axi_} {return north}
    default {return south}
  }
}

# read the pin order, and hold each row to the floorplan and to a shape of the abstract
set handle [open $pins_file]
gets $handle title
gets $handle header
if {![string match "# Pin order of glb, generated by flow/pin_order.tcl*" $title]} {
  fail "the first line of [file tail $pins_file] does not name its generator"
}
if {$header ne "port,direction,side,layer,position_um,x_um,y_um"} {
  fail "the columns of [file tail $pins_file] are $header"
}
set pin_ports {}
set positions [dict create]
set row_count 0
while {[gets $handle line] >= 0} {
  incr row_count
  lassign [split $line ,] name direction side layer position x y
  lappend pin_ports $name
  if {$side ne [planned_side $name]} {
    fail "$name is on side $side, not [planned_side $name]"
  }
  if {![dict exists $shapes $name] || [list $layer [format %.3f $x] [format %.3f $y]] ni [dict get $shapes $name]} {
    fail "$name has no $layer shape of the abstract at ($x, $y)"
  }
  if {[dict exists $positions $side] && $position < [dict get $positions $side]} {
    fail "$name at $position um is out of order on side $side"
  }
  dict set positions $side $position
}
close $handle
set pin_ports [lsort -unique $pin_ports]
puts "views check: [llength $pin_ports] ports in $row_count rows of [file tail $pins_file]"
if {$pin_ports ne [lsort $netlist_ports]} {
  fail "ports missing from the pin order: [missing $netlist_ports $pin_ports];\
    rows for no port: [missing $pin_ports $netlist_ports]"
}
if {$row_count != [tcl::mathop::+ {*}[lmap {name list} $shapes {llength $list}]]} {
  fail "$row_count rows in the pin order for [tcl::mathop::+ {*}[lmap {name list} $shapes {llength $list}]] shapes"
}

if {$failures} {
  puts "views check FAIL: $failures faults"
  exit 1
}
puts "views check PASS: abstract, netlist, $model_count models, [llength $delivered] constraint and parasitic files and pin order agree"
