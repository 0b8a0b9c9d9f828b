# Scan chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $flow_dir/scan_common.tcl

# share the chains between the domains in proportion to their flops
set flop_total 0
foreach domain $domains {
  incr flop_total [llength [dict get $members $domain]]
}
set fabric_chains [expr {max(1, round($scan_chain_count * [llength [dict get $members fabric_clk]] / double($flop_total)))}]
dict set chain_counts fabric_clk $fabric_chains
dict set chain_counts core_clk [expr {$scan_chain_count - $fabric_chains}]

set strip [expr {round($scan_strip_height * $dbu)}]

# cut each domain's path into chains whose lengths differ by at most one
set chain 0
foreach domain $domains {
  set ordered [snake_order [dict get $members $domain]]
  set count [dict get $chain_counts $domain]
  set flop_count [llength $ordered]
  set first 0
  for {set part 0} {$part < $count} {incr part} {
    set length [expr {$flop_count / $count + ($part < $flop_count % $count ? 1 : 0)}]
    set flops [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length

    # end the chain on the latest flop that samples its own domain only
    set last [expr {[llength $flops] - 1}]
    set end $last
    while {$end >= 0 && [dict exists $receivers [[lindex $flops $end] getName]]} {
      incr end -1
    }
    if {$end < 0} {
      error "chain $chain has no flop that may end it"
    }
    if {$end != $last} {
      set end_flop [lindex $flops $end]
      lset flops $end [lindex $flops $last]
      lset flops $last $end_flop
    }
    dict set chains $chain [list $domain $flops]
    incr chain
  }
}

# Remove the constant driver that the netlist gives a scan output, with its buffers.
proc remove_constant_driver {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB|TIE)} [[$inst getMaster] getName]]} {
      error "scan output net [$net getName] is driven by [$inst getName]"
    }
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# connect each chain from its scan input through the flops to its scan output
set fabric_list {}
dict for {chain entry} $chains {
  lassign $entry domain flops
  if {$domain eq "fabric_clk"} {
    lappend fabric_list $chain
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
      $output connect $net
    }
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    remove_constant_driver $old_net
  }
  $scan_out connect $net
  set first [lindex $flops 0]
  set last [lindex $flops end]
  puts [format "scan: chain %2d %-10s %5d flops, %s to %s" $chain $domain [llength $flops] \
    [$first getName] [$last getName]]
}
puts "scan: fabric_clk chains $fabric_list"

# gather the pins behind scan_en, dropping the buffers that placement put in front of them
set scan_enable [[$block findBTerm scan_en] getNet]
while {true} {
  set buffers {}
  foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] == 0} {
    break
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $scan_enable
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Build the scan_en tree by location: each leaf buffer drives a run of nearby select pins,
# and each level above drives a run of the level below, up to the port.
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set loads {}
foreach iterm [$scan_enable getITerms] {
  dict set loads [$iterm getInst] $iterm
}
set level 0
while {[dict size $loads] > $scan_enable_fanout} {
  set ordered [snake_order [dict keys $loads]]
  set next {}
  for {set first 0} {$first < [llength $ordered]} {incr first $scan_enable_fanout} {
    set group [lrange $ordered $first [expr {$first + $scan_enable_fanout - 1}]]
    set index [expr {$first / $scan_enable_fanout}]
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    [$buffer findITerm Y] connect $net
    set x_sum 0
    set y_sum 0
    foreach inst $group {
      set iterm [dict get $loads $inst]
      $iterm disconnect
      $iterm connect $net
      lassign [$inst getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_enable
    dict set next $buffer [$buffer findITerm A]
  }
  puts "scan: scan_en level $level, [dict size $next] buffers"
  set loads $next
  incr level
}
global_connect
