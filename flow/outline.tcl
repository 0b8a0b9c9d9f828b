# Outline from the netlist handed to placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sum the cells, scan flops included, and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# size the core at the target utilization and aspect ratio
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area [expr {($cell_area + $macro_area) * 100.0 / $utilization_target}]
set width [expr {sqrt($core_area * $aspect_ratio)}]
set sites [expr {round($width / $site_width)}]

# Keep the row count at 4 modulo 8: with the core 4 rows above the die edge, the pins
# of the north macros then fall on M4 tracks as well as those of the south ones.
set rows [expr {round($core_area / ($sites * $site_width) / $row_height)}]
set rows [expr {8 * round(($rows - 4) / 8.0) + 4}]

set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
puts [format "outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "outline: core %.3f x %.3f um (%d sites, %d rows), ratio %.3f, utilization %.2f%%" \
  $width $height $sites $rows [expr {$width / $height}] $utilization]
puts [format "outline: set core_width %.3f" $width]
puts [format "outline: set core_height %.3f" $height]
