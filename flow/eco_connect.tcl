# Spare cells of the B1 change

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/eco_record.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
record_line "start: $::env(START_DEF)"

# time the start as the finish stage times it
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/start.spef
read_spef $stage_dir/start.spef
read_constraints
report_stage_timing start
record_scenes "B0 timing"

# Find the spares of every group and the free ones among them. A spare is free while its
# output is open.
set group_cells {}
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_(.+)$} [$inst getName] -> group rest] || [regexp {^tie_} $rest]} {
    continue
  }
  dict lappend group_cells $group $inst
  if {![dict exists $free $group]} {
    dict set free $group {}
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free $group $inst
  }
}
if {[dict size $group_cells] == 0} {
  error "eco: no spare cells in $::env(START_DEF)"
}

# Give the centre of an instance in database units.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set group_centre {}
dict for {group insts} $group_cells {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [inst_centre $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  dict set group_centre $group [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
  record_line [format "spares: group %-7s %2d cells, %2d free, centre (%.1f, %.1f) um" $group [llength $insts] \
    [llength [dict get $free $group]] {*}[lmap value [dict get $group_centre $group] {expr {$value / double($dbu)}}]]
}

# Find a register of the start netlist by its RTL name.
proc register {name} {
  set inst [$::block findInst "[string map {[ \\[ ] \\]} $name]\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  return $inst
}

# Give the net on a pin of an instance.
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

set eco_nets {}
set measures {}

# Keep the slack and length of a net of the start netlist, for the finish stage to compare.
proc measure {label net after} {
  lappend ::measures [join [list $label [$net getName] $after [worst_slack max slow [$net getName]] \
    [worst_slack min fast [$net getName]] [net_length $net]] "\t"]
}

# Build one change from spare gates. Each gate is a label, a cell and its inputs, each input a
# label of another gate or of a net in nets; its output net is named after the change and the
# label. Each move puts a load pin of the start netlist onto the net of a label. The change takes
# the free spares of the group nearest the pins it connects.
proc build_change {change gates nets moves} {
  global block dbu free group_centre eco_nets

  # figures before the change
  dict for {label net} $nets {
    measure "$change $label" $net [$net getName]
  }
  foreach {inst pin label} $moves {
    set old [pin_net $inst $pin]
    if {$old ni [dict values $nets]} {
      measure "$change [$inst getName]/$pin" $old "b1_${change}_$label"
    }
  }

  # pins of the start netlist that the change connects
  set points {}
  dict for {label net} $nets {
    lappend points [inst_centre [[$net getFirstOutput] getInst]]
  }
  foreach {inst pin label} $moves {
    lappend points [inst_centre $inst]
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]

  # pick the group with the shortest total distance to those pins that still has the cells
  set best ""
  dict for {group centre} $group_centre {
    set needed {}
    foreach {label master inputs} $gates {
      dict incr needed $master
    }
    set enough 1
    dict for {master count} $needed {
      set have [llength [lsearch -all -inline [lmap inst [dict get $free $group] {[$inst getMaster] getName}] $master]]
      if {$have < $count} {
        set enough 0
      }
    }
    lassign $centre x y
    set distance 0.0
    foreach point $points {
      set distance [expr {$distance + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    }
    set distance [expr {$distance / double($dbu)}]
    record_line [format "%s: group %-7s %7.1f um to the %d pins%s" $change $group $distance [llength $points] \
      [expr {$enough ? "" : ", too few free cells"}]]
    if {$enough && ($best eq "" || $distance < $best_distance)} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: $change: no group has the free cells"
  }
  record_line [format "%s: group %s, pins centred at (%.1f, %.1f) um" $change $best \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]

  # create the output nets
  set label_net $nets
  foreach {label master inputs} $gates {
    set name "b1_${change}_$label"
    if {[$block findNet $name] ne "NULL"} {
      error "eco: net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    dict set label_net $label $net
    lappend eco_nets $net
  }

  # take the free spare of each cell nearest the pins, and connect it
  foreach {label master inputs} $gates {
    set chosen ""
    foreach inst [dict get $free $best] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      lassign [inst_centre $inst] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$chosen eq "" || $distance < $chosen_distance} {
        set chosen $inst
        set chosen_distance $distance
      }
    }
    set index [lsearch -exact [dict get $free $best] $chosen]
    dict set free $best [lreplace [dict get $free $best] $index $index]
    $chosen setDoNotTouch 0

    foreach {pin source} $inputs {
      set iterm [$chosen findITerm $pin]
      set tie [$iterm getNet]
      if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
        lappend eco_nets $tie
        $iterm disconnect
      }
      $iterm connect [dict get $label_net $source]
    }
    foreach iterm [$chosen getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect [dict get $label_net $label]
      }
    }
    $chosen setDoNotTouch 1
    lassign [inst_centre $chosen] x y
    record_line [format "%s: %-6s %-28s in group %-7s at (%.1f, %.1f) um, inputs %s" $change $label \
      [$chosen getName] $best [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [join [lmap {pin source} $inputs {string cat $pin "=" $source}] " "]]
  }

  # move the load pins onto the change
  foreach {inst pin label} $moves {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $label_net $label]
    lappend eco_nets $old
    record_line [format "%s: %s/%s from %s to %s" $change [$inst getName] $pin [$old getName] \
      [[dict get $label_net $label] getName]]
  }
  dict for {label net} $nets {
    lappend eco_nets $net
  }
}

# Give the functional loads of a net: every input on it but the scan inputs of the flops.
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && !([[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "SI")} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Offer no probe from the last line of a page: offer_valid takes demand & c_prefetch &
# ~&c_line[6:0]. The gates clear c_prefetch on the last line, since it loads nothing but the
# offer register, so the demand path from the tags keeps its cells and wires. The line and
# prefetch registers give their bits inverted on QN, so the gates build
# ~c_prefetch | &c_line[6:0] and take every functional load of the prefetch register.
set page_end_gates {
  low01    NOR2x1_ASAP7_75t_L {A line_n0 B line_n1}
  low23    NOR2x1_ASAP7_75t_L {A line_n2 B line_n3}
  any45    OR2x2_ASAP7_75t_L  {A line_n4 B line_n5}
  low46    NOR2x1_ASAP7_75t_L {A any45 B line_n6}
  low03    AND2x2_ASAP7_75t_L {A low01 B low23}
  prefetch AO21x1_ASAP7_75t_L {A1 low03 A2 low46 B prefetch_n}
}
foreach bank {0 1 2 3} {
  set prefetch_n [pin_net [register u_bank$bank.c_prefetch] QN]
  set nets [dict create prefetch_n $prefetch_n]
  for {set bit 0} {$bit < 7} {incr bit} {
    dict set nets line_n$bit [pin_net [register "u_bank$bank.c_line\[$bit\]"] QN]
  }
  set moves {}
  foreach iterm [functional_loads $prefetch_n] {
    lappend moves [$iterm getInst] [[$iterm getMTerm] getName] prefetch
  }
  set offer_input [pin_net [register u_bank$bank.offer_valid] D]
  measure "page_end$bank offer_valid/D" $offer_input [$offer_input getName]
  build_change page_end$bank $page_end_gates $nets $moves
}

# spares left in every group
dict for {group insts} $group_cells {
  set left {}
  foreach inst [dict get $free $group] {
    dict incr left [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]
  }
  record_line [format "spares left: %-7s %2d of %2d: %s" $group [llength [dict get $free $group]] [llength $insts] \
    [join [lmap {master count} $left {string cat $master " " $count}] ", "]]
}

# The touched nets lose their wires, and their length before goes with their names. A tie net
# that lost loads is rerouted with them.
set names {}
set rows {}
set length 0.0
foreach net $eco_nets {
  if {[lsearch -exact $names [$net getName]] >= 0} {
    continue
  }
  lappend names [$net getName]
  lappend rows "[$net getName]\t[net_length $net]"
  set length [expr {$length + [net_length $net]}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $stage_dir/eco_nets.txt w]
puts $handle [join $rows "\n"]
close $handle
record_line [format "nets to reroute: %d, %.1f um of wire in B0" [llength $names] $length]

set handle [open $stage_dir/eco_measures.txt w]
puts $handle [join $measures "\n"]
close $handle

# write the connected layout and its netlist for the equivalence check
set fillers [lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]
write_def $stage_dir/1_connect.def
write_verilog -remove_cells [concat $tap_cell {*}$fillers] $stage_dir/1_connect.v
close $record_handle
