# Abstract, netlist and constraints of the hand-off

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set views_dir $::env(VIEWS_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $views_dir $report_dir

# read the slow corner of the cells, and the memories' typical view
foreach lib $::env(TIMER_LIBS) {
  read_liberty $lib
}

# load the final layout
read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the abstract with every used layer blocked over the die.
set occupied_lef $report_dir/glb_occupied.lef
write_abstract_lef -bloat_occupied_layers $occupied_lef
set handle [open $occupied_lef]
set lines [split [read -nonewline $handle] \n]
close $handle

# Keep the blockages of M1 to M7, block M8 by the straps of the grid alone, and leave M9 to
# the supply pins. A blockage over all of M9 would cover the pins that the top's grid lands on.
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
set obs_start [lsearch -regexp $lines {^\s*OBS\s*$}]
set obs_end [lsearch -start $obs_start -regexp $lines {^\s*END\s*$}]
if {$obs_start < 0 || $obs_end < 0} {
  error "views: no blockages in $occupied_lef"
}
set obs_lines {}
set layer ""
set found_layers {}
foreach line [lrange $lines [expr {$obs_start + 1}] [expr {$obs_end - 1}]] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $blocked_layers} {
    lappend found_layers $layer
  }
  if {$layer in $blocked_layers} {
    lappend obs_lines $line
  }
}
if {[lsort $found_layers] ne [lsort $blocked_layers]} {
  error "views: the abstract blocks [lsort $found_layers], not all of $blocked_layers"
}

# collect the M8 straps of both supplies
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend straps [format "      RECT  %.3f %.3f %.3f %.3f ;" [expr {[$box xMin] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}
if {[llength $straps] == 0} {
  error "views: no M8 straps found on VDD or VSS"
}
lappend obs_lines "    LAYER M8 ;" {*}$straps

set handle [open $views_dir/glb.lef w]
puts $handle [join [concat [lrange $lines 0 $obs_start] $obs_lines [lrange $lines $obs_end end]] \n]
close $handle
puts "views: glb.lef blocks [join $blocked_layers {, }] over the die and M8 by [llength $straps] straps"

# write the netlist with supply connections, without taps and fillers
set fillers [lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]
write_verilog -include_pwr_gnd -remove_cells [concat $tap_cell {*}$fillers] $views_dir/glb.v

# write the pin order for the neighbours
set pin_order_file $views_dir/glb_pins.csv
source $flow_dir/pin_order.tcl
puts "views: glb.lef, glb.v and glb_pins.csv written"
