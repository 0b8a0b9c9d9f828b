# Routing

source [file join [file dirname [info script]] corners.tcl]
set route_step $::env(ROUTE_STEP)

# routing settings
set top_routing_layer M7
set setup_margin 0

# Keep 2 ps of hold in hand, since sign-off's extraction read hold 0.4 ps lower than the router's.
set global_hold_margin 2
set routed_hold_margin 2
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set block [ord::get_db_block]

# List each net's pins and where their cells stand, to find the nets that a repair touched.
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

if {$route_step eq "global"} {
  # route globally, which stops where tracks run out
  global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
  estimate_parasitics -global_routing
  read_constraints
  report_stage_timing global

  # repair on the global routes, then update the routes that moved
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $global_hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
  check_placement

  estimate_parasitics -global_routing
  report_stage_timing repaired
  report_design_area
  source $flow_dir/clock_report.tcl
  write_guides $stage_dir/6_global_route.guide
  write_db $stage_dir/6_global_route.odb
  write_def $stage_dir/6_global_route.def
} else {
  # route in detail on M2 to M7, leaving M8 and M9 to the grid
  detailed_route -output_drc $stage_dir/7_route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_routing_layer -verbose 1

  # time the extracted wires
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stage_dir/7_route.spef
  read_spef $stage_dir/7_route.spef
  read_constraints
  report_stage_timing routed

  # Repair on the extracted wires. Global estimates missed some long nets by 3 fF, enough to
  # break hold by a few ps, so only an extracted layout shows what is left to mend.
  set pins_before [net_pins]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $routed_hold_margin
  detailed_placement
  set changed 0
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "route: $changed nets changed by the repair"
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_eco.rpt
  detailed_route -output_drc $stage_dir/7_route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_routing_layer -verbose 1
  check_placement
  check_wiring

  # save before extraction, which drops the router's patches
  write_db $stage_dir/7_route.odb
  write_def $stage_dir/7_route.def

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stage_dir/7_route.spef
  read_spef $stage_dir/7_route.spef
  read_constraints
  report_stage_timing repaired
  report_design_area
  source $flow_dir/clock_report.tcl
}
