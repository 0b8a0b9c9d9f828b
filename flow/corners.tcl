# Stage setup at both corners and in both modes

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set lib_dir $platform_dir/lib/NLDM

# Read SS for setup and FF for hold, each with the memories' typical view, which is all they have.
define_corners slow fast
set corner_libs {}
foreach {corner process} {slow SS fast FF} {
  foreach vt $vt_tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib*] {
        read_liberty -corner $corner $lib
        dict lappend corner_libs $corner $lib
      }
    }
  }
  foreach macro {fakeram7_64x256 fakeregfile_64x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
    dict lappend corner_libs $corner $lib_dir/$macro.lib
  }
}

# Load the previous stage. The ECO stages start from a DEF instead, because their wiring is
# spliced into it as text.
if {[info exists ::env(START_DEF)]} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_def $::env(START_DEF)
} else {
  read_db $::env(START_DB)
}
source $platform_dir/setRC.tcl

# Time the shift mode beside the functional one, at both corners, because the reset bypass of
# test mode has paths of its own: scenes slow and fast are func, shift_slow and shift_fast shift.
set_mode func
set_mode shift
foreach corner {slow fast} {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner]
}
set_mode func
set scenes {slow fast shift_slow shift_fast}

# Read the constraints of both modes, with port budgets against the tree once it stands. The
# budgets take the register nearest the mean arrival as their reference, so read them again
# once wires are known.
proc read_constraints {} {
  set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
  foreach {mode sdc} [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] {
    set_mode $mode
    read_sdc $sdc
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}
read_constraints

# keep repairs to the cells that synthesis may use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHL* DLL* ICG*}

# Repair hold with the HB delay cells, which are free for this repair alone: left free for the
# others, they became weak buffers on nets of constant ports, where no repair looks at slew.
proc repair_hold {margin} {
  unset_dont_use {HB*}
  repair_timing -hold -hold_margin $margin
  set_dont_use {HB*}
}

set stage_dir $::env(RESULTS_DIR)
file mkdir $stage_dir

# Print setup and hold per clock in each scene, as WNS, TNS and the count of failing ends.
# The set_max_delay bounds of resets and crossings have no capturing clock and are counted apart.
proc report_stage_timing {label} {
  foreach corner {slow fast} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -scenes $corner}
    set count [regexp -all {VIOLATED} $text]
    puts "timing $label: $count slew and load limits missed at $corner"
    if {$count > 0} {
      puts $text
    }
  }
  foreach scene $::scenes {
    foreach side {max min} {
      set worst {}
      set total {}
      set count {}
      foreach path_end [concat \
          [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] \
          [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]] {
        set clock [$path_end endpoint_clock]
        set group [expr {$clock eq "NULL" ? "bound" : [get_name $clock]}]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $worst $group]} {
          dict set worst $group $slack
          dict set total $group 0.0
          dict set count $group 0
        } elseif {$slack < 0} {
          dict set total $group [expr {[dict get $total $group] + $slack}]
          dict incr count $group
        }
        if {$slack < [dict get $worst $group]} {
          dict set worst $group $slack
        }
      }
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
      foreach group [lsort [dict keys $worst]] {
        puts [format "timing %s: %-10s %-5s %-10s WNS %7.1f ps TNS %9.1f ps %5d failing" $label $group \
          $kind $scene [dict get $worst $group] [dict get $total $group] [dict get $count $group]]
      }
    }
  }
}
