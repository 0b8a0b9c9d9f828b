# Clock trees

source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# stage settings
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set port_buffer BUFx4f_ASAP7_75t_SL
set setup_margin 5

# keep 2 ps of hold in hand at every repair
set hold_margin 2

# Hold a buffer at every port but the clocks, which feed the tree roots, and test_mode and scan_en,
# which are constant in both modes and keep their own buffers below.
set held_ports {}
set port_loads {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(core_clk|fabric_clk|test_mode|scan_en)$} [$bterm getName]]} {
    continue
  }
  lappend held_ports $bterm
  dict set port_loads [$bterm getName] [lsort [lmap iterm [[$bterm getNet] getITerms] {$iterm getId}]]
}

# Put a buffer on every port that switches, so that no port meets logic directly. Placement
# left these out, and they go in ahead of the tree so that its repairs see them.
buffer_ports -buffer_cell $port_buffer

# buffer_ports passes over a port whose net already meets a single buffer, wherever it stands,
# and timing-driven placement leaves such buffers up to 100 um inside. Give those ports a port
# buffer of their own, in front of the one that placement made.
set added 0
foreach bterm $held_ports {
  set net [$bterm getNet]
  set ids [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {[llength $ids] == 0 || $ids ne [dict get $port_loads [$bterm getName]]} {
    continue
  }
  insert_buffer -net [get_nets [list [$net getName]]] -buffer_cell $port_buffer \
    -buffer_name port_buffer -net_name port_net
  incr added
}
puts "cts: $added ports that already met a buffer given a port buffer"

# Stand each port buffer at its pin and legalize, then fix it there and keep it and the port net
# as they are, so that every later repair buffers behind it instead of replacing or moving it.
set port_buffers {}
set port_nets {}
set core [$block getCoreArea]
foreach bterm $held_ports {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![regexp {^BUF} [[$inst getMaster] getName]]} {
    error "port [$bterm getName] meets [llength $iterms] pins, first [$inst getName], not one buffer"
  }
  set box [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set port_buffers [$bterm getName] $inst
  lappend port_nets [$net getName]
}
detailed_placement
set farthest 0.0
dict for {name inst} $port_buffers {
  $inst setPlacementStatus FIRM
  set box [[$block findBTerm $name] getBBox]
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
  set farthest [expr {max($farthest, $distance / double($dbu))}]
}
set_dont_touch [get_cells [lmap inst [dict values $port_buffers] {$inst getName}]]
set_dont_touch [get_nets $port_nets]
puts [format "cts: %d port buffers fixed at their pins, the farthest %.1f um away" [dict size $port_buffers] $farthest]

# Repair slew and load behind test_mode and scan_en with their case analysis lifted, since no
# repair looks at a net that a constant drives, and sign-off found 0.43 ns behind test_mode.
# Then keep the buffers of both nets as they are, so that no later repair shrinks them.
set test_ports [get_ports {test_mode scan_en}]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis $test_ports
}
set_mode func
estimate_parasitics -placement
repair_design
read_constraints
set test_buffers {}
set queue [lmap name {test_mode scan_en} {[$block findBTerm $name] getNet}]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend test_buffers [$inst getName]
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
set_dont_touch [get_cells $test_buffers]
puts "cts: [llength $test_buffers] buffers behind test_mode and scan_en kept"
detailed_placement

# The platform prices clock wires at 51 ohm/um, where M5, on which trunks run, has 19.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Take the memories' clock pins off their nets, so that the tree builder puts them on no tree of
# their own; they are hung on the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend macro_clock_pins $iterm [$net getName]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] memory clock pins taken off the tree"

# build both trees from the ports
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_buffer $clock_buffers \
  {*}$::env(CTS_ARGS)

# keep the spare flops as they are, now that the tree reaches them
set_dont_touch [get_cells spare_*_DFF*]

# Gather the leaf buffers of each clock that reach flops through buffers alone.
proc clock_source_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}
set leaf_buffers {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flop_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flop_loads
    }
  }
  set root [clock_source_net $net]
  if {$flop_loads > 0 && $root ne ""} {
    dict lappend leaf_buffers $root [$driver getInst]
  }
}

# The memory clock pins sit at the far ends of the channels, where no register lies, so a leaf
# net would reach them with a long, slow wire that delays its flops too. Give each memory a pair
# of buffers in place of the last two levels of the tree instead: the first stands beside the
# parent of the nearest leaf buffer, on that parent's input net, and drives the long wire to the
# second, which stands beside the memory's clock pins.
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_pins {}
foreach {iterm root} $macro_clock_pins {
  dict lappend macro_pins [list [$iterm getInst] $root] $iterm
}

# collect the via stacks from the M2 rails up to the M5 straps, by supply and rail
set rail_stacks {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} {
        continue
      }
      lassign [$sbox getViaXY] x y
      dict lappend rail_stacks $supply,$y $x
    }
  }
}

# collect the fixed cells of each row
set fixed_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Return the legal place nearest x, y at which a cell of the master has a via stack of each
# supply on its own rails, clear of fixed cells, as x, y and orientation.
proc stack_site {master x y} {
  global block rail_stacks fixed_spans
  set width [$master getWidth]
  set height [$master getHeight]
  set pair [expr {[$block getDbUnitsPerMicron] * 3 / 10}]
  set best ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {abs($row_y - $y) > 4 * $height} {
      continue
    }
    set site [[$row getSite] getWidth]
    set row_end [expr {$row_x + [$row getSiteCount] * $site}]
    if {[$row getOrient] eq "R0"} {
      set ground_y $row_y
      set power_y [expr {$row_y + $height}]
    } else {
      set power_y $row_y
      set ground_y [expr {$row_y + $height}]
    }
    if {![dict exists $rail_stacks VSS,$ground_y] || ![dict exists $rail_stacks VDD,$power_y]} {
      continue
    }
    foreach ground_x [dict get $rail_stacks VSS,$ground_y] {
      foreach power_x [dict get $rail_stacks VDD,$power_y] {
        if {abs($power_x - $ground_x) > $pair} {
          continue
        }
        set left [expr {$row_x + round(($ground_x + $power_x - $width) / 2.0 / $site - $row_x / double($site)) * $site}]
        if {$left < $row_x || $left + $width > $row_end} {
          continue
        }
        set clear 1
        if {[dict exists $fixed_spans $row_y]} {
          foreach span [dict get $fixed_spans $row_y] {
            if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
              set clear 0
              break
            }
          }
        }
        set distance [expr {abs($left - $x) + abs($row_y - $y)}]
        if {$clear && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance $left $row_y [$row getOrient]]
        }
      }
    }
  }
  if {$best eq ""} {
    error "cts: no via stacks of both supplies near ($x, $y)"
  }
  return [lrange $best 1 end]
}

# Stand a macro clock buffer on the via stacks nearest x, y and fix it there. A rail ends in a
# stub of up to 5.4 um beside each macro halo, fed from one end only, and a buffer at its far
# end read the worst drop of the block.
proc stand_on_stacks {inst x y} {
  global fixed_spans
  set master [$inst getMaster]
  lassign [stack_site $master $x $y] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend fixed_spans $y [list $x [expr {$x + [$master getWidth]}]]
}

set macro_buffers {}
dict for {key iterms} $macro_pins {
  lassign $key inst root
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set best ""
  foreach buffer [dict get $leaf_buffers $root] {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set parent [[[[$best findITerm A] getNet] getFirstOutput] getInst]
  set tap_net [[$parent findITerm A] getNet]

  set name [$inst getName]
  set first [odb::dbInst_create $block $macro_buffer_master "${name}_clock_tap"]
  set second [odb::dbInst_create $block $macro_buffer_master "${name}_clock_buffer"]
  set wire_net [odb::dbNet_create $block "${name}_clock_wire"]
  set pin_net [odb::dbNet_create $block "${name}_clock"]
  [$first findITerm A] connect $tap_net
  [$first findITerm Y] connect $wire_net
  [$second findITerm A] connect $wire_net
  [$second findITerm Y] connect $pin_net
  foreach iterm $iterms {
    $iterm connect $pin_net
  }
  stand_on_stacks $first {*}[$parent getLocation]

  # stand the second buffer just outside the pin edge, on the channel side
  set box [$inst getBBox]
  set outside [expr {round($macro_halo * $dbu) + [$macro_buffer_master getWidth]}]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $outside}]
  } else {
    set x [expr {[$box xMax] + round($macro_halo * $dbu)}]
  }
  stand_on_stacks $second $x [expr {min(max($pin_y, [$box yMin]), [$box yMax] - [$macro_buffer_master getHeight])}]
  lappend macro_buffers [$first getName] [$second getName]
  lassign [$second getLocation] x y
  puts [format "cts: %s on %s beside %s, %.1f um from its pins, buffer at (%.3f, %.3f) on the via stacks" \
    $name [$tap_net getName] [$parent getName] [expr {$best_distance / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
detailed_placement
set_dont_touch [get_cells $macro_buffers]

# Stitch each chain again leaf by leaf, so that most hops join two flops of one clock leaf and
# need no hold buffer; the order by location left neighbours under different leaves.
# The stitching moves the inputs of the scan_out buffers, which dont_touch refuses, so it is
# lifted from those buffers for the stitching alone.
set scan_out_buffers [get_cells [lmap {name inst} $port_buffers {
  if {![string match scan_out* $name]} continue
  $inst getName
}]]
unset_dont_touch $scan_out_buffers
source $flow_dir/scan_reorder.tcl
set_dont_touch $scan_out_buffers

# read the constraints again, so that the port budgets follow the tree
set ::env(CLOCK_TREE_BUILT) 1
estimate_parasitics -placement
read_constraints
report_stage_timing tree

# repair at both corners in both modes, then legalize
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage_timing cts
report_design_area
source $flow_dir/clock_report.tcl

write_db $stage_dir/5_cts.odb
write_def $stage_dir/5_cts.def
