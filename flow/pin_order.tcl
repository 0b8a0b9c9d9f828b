# Pin order of the block

# Write every pin shape of the loaded block to pin_order_file, one row each, ordered by side and
# by position along the edge. The supply straps lie over the die and are listed as side "area",
# ordered by their x position.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set sides {west east north south area}
set rows {}
set counts [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

      # find the edge that the shape touches
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } else {
        set side area
      }
      set position [expr {$side in {west east} ? $y : $x}]
      lappend rows [list [lsearch $sides $side] $position $name $direction $side $layer $x $y]
      dict incr counts "$side $layer"
    }
  }
}

# sort by side, then along the edge, then by name for shapes at one position
set rows [lsort -index 2 -dictionary $rows]
set rows [lsort -index 1 -real $rows]
set rows [lsort -index 0 -integer $rows]

set handle [open $pin_order_file w]
puts $handle "port,direction,side,layer,position_um,x_um,y_um"
foreach row $rows {
  lassign $row side_index position name direction side layer x y
  puts $handle [format "%s,%s,%s,%s,%.3f,%.3f,%.3f" $name $direction $side $layer $position $x $y]
}
close $handle

# report the shapes on each side and layer
foreach key [lsort [dict keys $counts]] {
  puts "pin order: [dict get $counts $key] shapes on $key"
}
puts "pin order: [llength $rows] shapes of [llength [$block getBTerms]] ports written to $pin_order_file"
