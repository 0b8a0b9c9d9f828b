# Fill and final views

source [file join [file dirname [info script]] corners.tcl]
set block [ord::get_db_block]

# Fill the gaps in the rows of each flavour. Fillers carry nothing but the rails, so the routes
# stay clean where decaps could not.
set fillers [lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]
filler_placement [concat {*}$fillers]
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}
drt::check_drc -output_file $stage_dir/drc.rpt
check_wiring

# write the final database, DEF and netlist before extraction, which drops the router's patches
write_db $stage_dir/glb.odb
write_def $stage_dir/glb.def
write_verilog -remove_cells [concat $tap_cell {*}$fillers] $stage_dir/glb.v

# time the final wires at both corners and in both modes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/glb.spef
read_spef $stage_dir/glb.spef
read_constraints
report_stage_timing final
report_design_area
foreach scene $scenes {
  report_checks -path_delay min_max -scenes $scene -group_path_count 3 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $stage_dir/timing.rpt
}
source $flow_dir/clock_report.tcl
