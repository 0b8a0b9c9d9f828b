# Scan flops, their domains and the flops that sample the other domain

# Trace a clock net back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  global clock_port_of
  set start $net
  while {![info exists clock_port_of($net)]} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set clock_port_of($net) [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [$start getName] passes $master_name [$inst getName]"
    }
  }
  set clock_port_of($start) $clock_port_of($net)
  return $clock_port_of($net)
}

# sort the scan flops by clock domain
set domains {core_clk fabric_clk}
set sequential {}
foreach domain $domains {
  dict set members $domain {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {[$master isBlock]} {
    set clock_pin [$inst findITerm clk]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm rclk]
    }
  }
  if {$clock_pin eq "NULL" || [regexp {^ICG} [$master getName]]} {
    continue
  }
  set domain [clock_port [$clock_pin getNet]]
  if {$domain ni $domains} {
    error "[$inst getName] is clocked from port $domain"
  }
  dict set sequential [$inst getName] $domain
  if {[regexp {^SDF[HL]x} [$master getName]]} {
    dict lappend members $domain $inst
  }
}

# Mark every flop that samples the other domain, so that no chain ends on it: a chain
# that ends on a synchronizer's first stage takes its unsettled value to the scan output.
set receivers {}
foreach domain $domains {
  set queue {}
  foreach {name source_domain} $sequential {
    if {$source_domain ne $domain} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  array unset seen
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[info exists seen($net)]} {
      continue
    }
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $sequential $name]} {
        if {[dict get $sequential $name] ne $domain && [[$iterm getMTerm] getName] eq "D"} {
          dict set receivers $name 1
        }
        continue
      }
      if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
# Keep the inner stages of every synchronizer off the chain ends too, since each of them may
# feed only the next stage: a three-stage pointer synchronizer failed the crossing check with
# its second stage at the end of a chain.
foreach domain $domains {
  foreach inst [dict get $members $domain] {
    if {[string match *sync_stage1* [$inst getName]] || [string match *sync_stage2* [$inst getName]]} {
      dict set receivers [$inst getName] 1
    }
  }
}

# Order instances along a path that snakes across the core in horizontal strips.
proc snake_order {insts} {
  global strip
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}
