# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A bank's group stands at the pin edge of its tag macro, where the bank's logic meets the
# channel, and every other group at the middle of the cells of the units it serves.
set spare_groups {
  bank0 macro u_bank0.u_tag.u_macro core_clk
  bank1 macro u_bank1.u_tag.u_macro core_clk
  bank2 macro u_bank2.u_tag.u_macro core_clk
  bank3 macro u_bank3.u_tag.u_macro core_clk
  alloc cells {u_input u_addr u_alloc} core_clk
  centre cells {u_xbar u_walk u_fill u_link} core_clk
  result cells {u_result} core_clk
  axi cells {u_axi} fabric_clk
}

# mix of every group
set spare_mix {
  NAND2x1_ASAP7_75t_L 10
  NOR2x1_ASAP7_75t_L 10
  INVx2_ASAP7_75t_L 10
  BUFx4_ASAP7_75t_L 4
  AND2x2_ASAP7_75t_L 3
  OR2x2_ASAP7_75t_L 3
  AO21x1_ASAP7_75t_L 5
  OA21x2_ASAP7_75t_L 5
  AO22x1_ASAP7_75t_L 5
  XOR2x2_ASAP7_75t_L 4
  TIEHIx1_ASAP7_75t_L 1
  TIELOx1_ASAP7_75t_L 1
  DFFHQNx2_ASAP7_75t_L 4
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_fanout 16
set spare_columns 10
set spare_pitch_x [expr {round(1.296 * $dbu)}]
set spare_pitch_y [expr {round(0.540 * $dbu)}]

# Find the middle of the cells of some units, from the global placement.
proc unit_centre {block units} {
  set pattern "^([join $units |])\\\\?\\."
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr count
  }
  if {$count == 0} {
    error "spares: no placed cell of $units"
  }
  return [list [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}] $count]
}

# Find the point just outside the signal pins of a macro, clear of its halo and of the array.
proc macro_mouth {block name distance} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spares: no macro $name"
  }
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      incr count
    }
  }
  set box [$inst getBBox]
  set pin_x [expr {$x_sum / $count}]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $distance}]
  } else {
    set x [expr {[$box xMax] + $distance}]
  }
  return [list [expr {round($x)}] [expr {round($y_sum / $count)}] "$count pins of $name"]
}

set spare_cells {}
set spare_flops {}
set spare_nets {}
set core [$block getCoreArea]
set mouth_distance [expr {round(($macro_halo + 8.0) * $dbu)}]
foreach {group kind reference clock} $spare_groups {
  if {$kind eq "macro"} {
    lassign [macro_mouth $block $reference $mouth_distance] centre_x centre_y found_from
  } else {
    lassign [unit_centre $block $reference] centre_x centre_y unit_cells
    set found_from "$unit_cells cells of $reference"
  }
  set clock_net [[$block findBTerm $clock] getNet]

  # create the group's cells in a small array around the middle of its units
  set inputs {}
  set index 0
  foreach {master_name count} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set short [lindex [split $master_name _] 0]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master "spare_${group}_${short}_$copy"]
      set column [expr {$index % $spare_columns - $spare_columns / 2}]
      set row [expr {$index / $spare_columns}]
      set x [expr {min(max($centre_x + $column * $spare_pitch_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($centre_y + $row * $spare_pitch_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index

      # collect the inputs to tie; a flop's clock goes on its region's clock net
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          lappend inputs $iterm
        }
      }
      if {[$master isSequential]} {
        lappend spare_flops [$inst getName]
      } else {
        lappend spare_cells [$inst getName]
      }
    }
  }

  # tie the inputs low, a tie cell for every few inputs so that each tie net stays short
  set tie_master [[ord::get_db] findMaster $spare_tie]
  set tie_count [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set inst [odb::dbInst_create $block $tie_master "spare_${group}_tie_$tie"]
    set net [odb::dbNet_create $block "spare_${group}_low_$tie"]
    [$inst findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    set first [lindex $inputs [expr {$tie * $spare_tie_fanout}]]
    $inst setLocation {*}[[$first getInst] getLocation]
    $inst setPlacementStatus PLACED
    lappend spare_cells [$inst getName]
    lappend spare_nets [$net getName]
  }
  puts [format "spares: %s with %d cells at (%.1f, %.1f) um, from %s, flops on %s" \
    $group [expr {$index + $tie_count}] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] \
    $found_from $clock]
}

# Keep every repair off the spare gates and tie nets. The flops stay free until the clock
# tree stands, because the tree builder stops on a sink that is dont_touch.
set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets $spare_nets]
puts "spares: [llength $spare_cells] gates and ties, [llength $spare_flops] flops"
