# Clock report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_report $stage_dir/clock.rpt
set report_handle [open $clock_report w]

# Write a line to the report and to the log.
proc clock_line {text} {
  global report_handle
  puts $report_handle $text
  puts "clock: $text"
}

# Walk a clock pin's net back to its port, counting the cells of the tree on the way.
proc clock_depth {net} {
  global depth_of
  if {[info exists depth_of($net)]} {
    return $depth_of($net)
  }
  set driver [$net getFirstOutput]
  if {[llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
    set depth 0
  } else {
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set depth [expr {[clock_depth [$input getNet]] + 1}]
  }
  set depth_of($net) $depth
  return $depth
}

# Gather the registers whose data comes from an input port or goes to an output port, through
# combinational cells alone.
proc port_registers {} {
  global block
  set stop_ports {core_clk fabric_clk core_rst_n fabric_rst_n test_mode scan_en}
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $stop_ports || [$bterm getNet] eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [$bterm getNet]]
    array unset seen
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      if {[info exists seen($net)]} {
        continue
      }
      set seen($net) 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          dict set found [$inst getName] 1
          continue
        }
        if {[regexp {^ICG} [$master getName]]} {
          continue
        }
        foreach next [$inst getITerms] {
          if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
            lappend queue [$next getNet]
          }
        }
      }
    }
  }
  return $found
}
set on_port_paths [port_registers]

# Read each register's rising clock arrival at every corner, midway between early and late.
proc clock_arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Read the slowest rising edge at a clock pin.
proc clock_slew {pin corner} {
  with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
  if {[regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    return $slew
  }
  return 0.0
}

set corners {slow fast}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst_name [get_full_name [$pin instance]]
    set inst [$block findInst $inst_name]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    lappend sinks [list $pin $inst]
  }

  # insertion delay and skew of the flops, and where each memory stands against their mean
  foreach corner $corners {
    set flop_times {}
    set macro_times {}
    set unit_times {}
    set unit_depths {}
    set port_times {}
    set slowest 0.0
    foreach sink $sinks {
      lassign $sink pin inst
      set time [clock_arrival $pin $corner $clock_name]
      if {$time eq ""} {
        continue
      }
      set slew [clock_slew $pin $corner]
      if {$slew > $slowest} {
        set slowest $slew
        set slowest_pin [get_full_name $pin]
      }
      set name [$inst getName]
      if {[[$inst getMaster] isBlock]} {
        lappend macro_times [get_full_name $pin] $time
        continue
      }
      lappend flop_times $time
      set unit [lindex [split $name .] 0]
      dict lappend unit_times $unit $time
      if {$corner eq [lindex $corners 0]} {
        set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
        dict lappend unit_depths $unit [clock_depth [$iterm getNet]]
      }
      if {[dict exists $on_port_paths $name]} {
        lappend port_times $name $time
      }
    }
    if {[llength $flop_times] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
    set earliest [tcl::mathfunc::min {*}$flop_times]
    set latest [tcl::mathfunc::max {*}$flop_times]
    clock_line [format "%s %s: %d flops, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $clock_name $corner [llength $flop_times] $earliest $latest $mean [expr {$latest - $earliest}]]

    clock_line [format "%s %s: slowest clock edge %.1f ps, at %s" $clock_name $corner $slowest $slowest_pin]

    set port_offset 0.0
    set port_worst ""
    foreach {name time} $port_times {
      if {abs($time - $mean) >= abs($port_offset)} {
        set port_offset [expr {$time - $mean}]
        set port_worst $name
      }
    }
    clock_line [format "%s %s: %d port registers, farthest %+.1f ps from the mean (%s)" \
      $clock_name $corner [expr {[llength $port_times] / 2}] $port_offset $port_worst]

    foreach {pin time} $macro_times {
      clock_line [format "%s %s: memory %s at %.1f ps, %+.1f ps from the mean" \
        $clock_name $corner $pin $time [expr {$time - $mean}]]
    }
    dict for {unit times} $unit_times {
      set line [format "%s %s: unit %-16s %5d flops, %.1f to %.1f ps, mean %.1f ps" $clock_name $corner \
        $unit [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
      if {[dict exists $unit_depths $unit]} {
        set depths [dict get $unit_depths $unit]
        append line [format ", %d to %d cells deep" [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
      }
      clock_line $line
    }
  }

  # follow the trunk from the port to the first cell that branches
  set net [[$block findBTerm $clock_name] getNet]
  set trunk {}
  while {true} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    lassign [$inst getLocation] x y
    lappend trunk [format "%s (%.1f, %.1f)" [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]]
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      break
    }
    set net [$output getNet]
  }
  lassign [[$block findBTerm $clock_name] getFirstPinLocation] found port_x port_y
  clock_line [format "%s: port at (%.1f, %.1f), trunk %s, then %d branches" $clock_name \
    [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}] [join $trunk " to "] [llength $loads]]
}
close $report_handle
