# Scan chain order by clock leaf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $flow_dir/scan_common.tcl

# Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches.
proc scan_targets {net} {
  set hits {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend hits [list [$bterm getName] $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend hits [list SI $iterm]
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $hits
}

# The pin that feeds a scan output: the input of the buffer that drives the port, else the port.
proc scan_output_pin {bterm} {
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

proc leaf_of {flop} {
  return [[$flop findITerm CLK] getNet]
}

proc hop_length {from to} {
  lassign [$from getLocation] x1 y1
  lassign [$to getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Shorten a leaf's path by reversing stretches of it (2-opt) while that saves wire. The first
# flop stays first, since it is the one nearest the previous leaf.
proc shorten_path {path} {
  set count [llength $path]
  if {$count < 4} {
    return $path
  }
  set points {}
  foreach flop $path {
    lappend points [$flop getLocation]
  }
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 1} {$first < $count - 1} {incr first} {
      lassign [lindex $points [expr {$first - 1}]] x0 y0
      lassign [lindex $points $first] x1 y1
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        lassign [lindex $points $last] x2 y2
        set before [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
        set after [expr {abs($x0 - $x2) + abs($y0 - $y2)}]
        if {$last < $count - 1} {
          lassign [lindex $points [expr {$last + 1}]] x3 y3
          set before [expr {$before + abs($x2 - $x3) + abs($y2 - $y3)}]
          set after [expr {$after + abs($x1 - $x3) + abs($y1 - $y3)}]
        }
        if {$after < $before} {
          set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
          set path [lreplace $path $first $last {*}[lreverse [lrange $path $first $last]]]
          lassign [lindex $points $first] x1 y1
          set improved 1
        }
      }
    }
  }
  return $path
}

# Count the hops that change clock leaf, and their wire, over chains given as flop lists.
proc chain_figures {chain_flops} {
  global dbu
  set crossings 0
  set length 0
  foreach flops $chain_flops {
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set previous [lindex $flops [expr {$index - 1}]]
      set flop [lindex $flops $index]
      if {[leaf_of $previous] ne [leaf_of $flop]} {
        incr crossings
      }
      incr length [hop_length $previous $flop]
    }
  }
  return [list $crossings [expr {$length / double($dbu)}]]
}

# trace the stitched chains: head net, flops, and the pin that feeds the scan output
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set old_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set head ""
  set tail ""
  while {$tail eq ""} {
    set hits [scan_targets $net]
    if {[llength $hits] != 1} {
      error "chain $chain forks or stops after [llength $flops] flops: $hits"
    }
    lassign [lindex $hits 0] kind pin
    if {$kind eq "SI"} {
      if {$head eq ""} {
        set head [$pin getNet]
      }
      set flop [$pin getInst]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    } elseif {$kind eq "scan_out\[$chain\]"} {
      set tail [scan_output_pin $pin]
    } else {
      error "chain $chain reaches port $kind"
    }
  }
  set domain [dict get $sequential [[lindex $flops 0] getName]]
  dict set old_chains $chain [list $domain $head $tail $flops]
}
lassign [chain_figures [lmap {chain entry} $old_chains {lindex $entry 3}]] old_crossings old_length

# order each domain's flops leaf by leaf: leaves along a snake through the core, and inside
# a leaf from the flop nearest the last one taken
set strip [expr {round($scan_leaf_strip * $dbu)}]
set new_chains {}
foreach domain $domains {
  set chains [lmap {chain entry} $old_chains {
    if {[lindex $entry 0] ne $domain} continue
    set chain
  }]
  set leaves {}
  foreach chain $chains {
    foreach flop [lindex [dict get $old_chains $chain] 3] {
      dict lappend leaves [[leaf_of $flop] getName] $flop
    }
  }
  set keyed {}
  dict for {leaf flops} $leaves {
    set x_sum 0
    set y_sum 0
    foreach flop $flops {
      lassign [$flop getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {$x_sum / [llength $flops]}]
    set row [expr {$y_sum / [llength $flops] / $strip}]
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $leaf]
  }
  set ordered {}
  set last ""
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set rest [dict get $leaves [lindex $item 2]]
    set path {}
    while {[llength $rest] > 0} {
      set best 0
      if {$last ne ""} {
        set best_length ""
        for {set index 0} {$index < [llength $rest]} {incr index} {
          set length [hop_length $last [lindex $rest $index]]
          if {$best_length eq "" || $length < $best_length} {
            set best $index
            set best_length $length
          }
        }
      }
      set last [lindex $rest $best]
      lappend path $last
      set rest [lreplace $rest $best $best]
    }
    set path [shorten_path $path]
    set last [lindex $path end]
    lappend ordered {*}$path
  }

  # cut into chains whose lengths differ by at most one, each ending on a flop of its own domain
  set count [llength $chains]
  set flop_count [llength $ordered]
  set first 0
  for {set part 0} {$part < $count} {incr part} {
    set length [expr {$flop_count / $count + ($part < $flop_count % $count ? 1 : 0)}]
    set flops [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length
    set last_index [expr {[llength $flops] - 1}]
    set end $last_index
    while {$end >= 0 && [dict exists $receivers [[lindex $flops $end] getName]]} {
      incr end -1
    }
    if {$end < 0} {
      error "reordered chain [lindex $chains $part] has no flop that may end it"
    }
    if {$end != $last_index} {
      set end_flop [lindex $flops $end]
      lset flops $end [lindex $flops $last_index]
      lset flops $last_index $end_flop
    }
    dict set new_chains [lindex $chains $part] $flops
  }
}

# take every scan input and scan output off its net
dict for {chain entry} $old_chains {
  foreach flop [lindex $entry 3] {
    [$flop findITerm SI] disconnect
  }
  [lindex $entry 2] disconnect
}

# stitch the new order between the same head nets and scan output pins
set created 0
dict for {chain flops} $new_chains {
  lassign [dict get $old_chains $chain] domain net tail
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
      $output connect $net
      incr created
    }
  }
  $tail connect $net
}

# remove the buffers that fed only the old order, and flop outputs left driving nothing
set removed_buffers 0
set removed_nets 0
set changed 1
while {$changed} {
  set idle_buffers {}
  set idle_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master_name] && ![$inst isDoNotTouch]} {
      lappend idle_buffers $inst $net
    } elseif {[regexp {^SDF} $master_name] && [[$driver getMTerm] getName] eq "QN"} {
      lappend idle_nets $net
    }
  }
  foreach {inst net} $idle_buffers {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach net $idle_nets {
    odb::dbNet_destroy $net
  }
  incr removed_buffers [expr {[llength $idle_buffers] / 2}]
  incr removed_nets [llength $idle_nets]
  set changed [expr {[llength $idle_buffers] > 0}]
}

lassign [chain_figures [dict values $new_chains]] new_crossings new_length
puts [format "scan reorder: %d chains, leaf crossings %d to %d, hop wire %.0f to %.0f um" \
  $chain_count $old_crossings $new_crossings $old_length $new_length]
puts "scan reorder: $created nets made, $removed_buffers buffers and $removed_nets idle nets removed"
dict for {chain flops} $new_chains {
  puts [format "scan reorder: chain %2d %-10s %5d flops, %s to %s" $chain \
    [lindex [dict get $old_chains $chain] 0] [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
