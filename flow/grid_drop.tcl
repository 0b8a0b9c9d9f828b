# Static drop of the grid alone

# Solve the grid of the floorplan with the currents of the specification's power table, before
# any cell is placed. The cells' power is spread evenly over the tap and boundary cells, which
# stand in every row at most 25 um apart.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(GRID_DEF)

# resistances of the kit, per square and per cut
set tech [ord::get_db_tech]
dict for {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# power of the specification's table in W
set supply 0.7
set macro_power {fakeram7_64x256 8.9e-3 fakeregfile_64x64 7.5e-3}
set cell_power 21.2e-3
set block [ord::get_db_block]
set stand_ins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  } elseif {[string match TAPCELL* $master]} {
    lappend stand_ins [$inst getName]
  }
}
foreach name $stand_ins {
  set_pdnsim_inst_power -inst $name -power [expr {$cell_power / [llength $stand_ins]}]
}
puts [format "grid drop: the cells' %.1f mW over %d tap and boundary cells" [expr {$cell_power * 1e3}] [llength $stand_ins]]

# solve each net from its M9 pins
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set table $::env(RESULTS_DIR)/grid_drop_$net.csv
  analyze_power_grid -net $net -voltage_file $table

  # report the worst macro and the worst stand-in of the cells
  set rail [expr {$net eq "VDD" ? $supply : 0.0}]
  set worst {macro {0 ""} cell {0 ""}}
  set handle [open $table]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] name pin layer x y volts
    set kind [expr {[string match *macro $name] ? "macro" : "cell"}]
    set drop [expr {abs($rail - $volts) * 1e3}]
    if {$drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop "$name ($x, $y)"]
    }
  }
  close $handle
  dict for {kind found} $worst {
    puts [format "grid drop: %s worst %s %.2f mV at %s" $net $kind {*}$found]
  }
}
