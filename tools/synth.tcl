# Synthesis of the gather line buffer

# options from the command line, as pairs of -name value
set options [dict create threads 1 effort medium sdc_dir {} lefs {} dont_use {}]
foreach {name value} $argv {
  dict set options [string trimleft $name -] $value
}
foreach name {top rtl libs sdc out} {
  if {![dict exists $options $name]} {
    error "synth.tcl: -$name is missing"
  }
}
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]
puts "synth.tcl: [dict get $options top] into $out on [dict get $options threads] threads"

# read the cells, the first library setting the units and the memories last
read_liberty [dict get $options libs]
set_dont_use [dict get $options dont_use]
if {[llength [dict get $options lefs]]} {
  read_lef [dict get $options lefs]
}

# keep every register of the RTL under its own name, storing its own value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top [dict get $options top] [dict get $options rtl]
if {[dict get $options sdc_dir] ne ""} {
  read_sdc -read_dir [dict get $options sdc_dir] [dict get $options sdc]
} else {
  read_sdc [dict get $options sdc]
}

puts "synth.tcl: synthesizing"
synthesize -effort [dict get $options effort] -stages $out/stages -removed $out/removed.txt
write_netlist $out/[dict get $options top].v
write_register_record $out/registers.tsv

# reports
puts "synth.tcl: writing reports"
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/check_types.txt
foreach clock [get_clocks *] {
  set name [get_name $clock]
  report_checks -to $clock -group_count 20 -format end > $out/endpoints_$name.txt
  report_checks -to $clock -group_count 5 > $out/paths_$name.txt
}
report_checks -group_count 40 -format end > $out/endpoints.txt
report_results
