# Design setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# read the slow corner of the threshold flavours in use, macros last
set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_tags {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# load the netlist, or the database of the previous stage
if {[info exists ::env(START_DB)]} {
  read_db $::env(START_DB)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog $::env(NETLIST_FILE)
  link_design glb
}

read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
