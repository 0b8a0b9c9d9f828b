# ECO record and figures

set record_handle [open $::env(ECO_RECORD) w]

# Write a line to the record and to the log.
proc record_line {text} {
  puts $::record_handle $text
  puts "eco: $text"
}

# Give the worst slack in ps of side max or min in a scene, over every path or those through a net.
proc worst_slack {side scene {net ""}} {
  set through [expr {$net eq "" ? {} : [list -through [get_nets $net]]}]
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene {*}$through -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# Give the routed length of a net in um.
proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [format %.1f [expr {[$wire getLength] / double([[$net getBlock] getDbUnitsPerMicron])}]]
}

# Record the worst setup and hold of every scene.
proc record_scenes {label} {
  foreach scene $::scenes {
    record_line [format "%s: %-10s setup %7s ps, hold %7s ps" $label $scene [worst_slack max $scene] \
      [worst_slack min $scene]]
  }
}

# Read a file of lines into a list of lists, skipping blank lines.
proc read_rows {path} {
  set handle [open $path]
  set rows {}
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
      lappend rows $line
    }
  }
  close $handle
  return $rows
}
