# Layout settings

# platform
set platform_dir $::env(PLATFORM_DIR)
set site_name asap7sc7p5t
set vt_tags {L SL}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Outline frozen at RTL freeze from make outline on the A0 netlist handed to placement
# (10,293 um2 of cells with the scan flops, 13,619 um2 of macros, 52.25%).
set utilization_target 52.0
set aspect_ratio 1.4
set core_margin 1.08
set core_width 253.746
set core_height 180.360

# macro placement
set channel_width 30.0
set macro_halo 2.0
set mouth_gap 4.32

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
# Draw frozen pins as the pin placer draws them, in database units around the pin's place.
set pin_shapes {M4 {-42 -12 42 12} M5 {-12 -42 12 42} M6 {-34 -16 35 16} M7 {-16 -34 16 35}}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# scan
set scan_chain_count 16
set scan_strip_height 5.4
set scan_leaf_strip 10.8
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L

# placement
set place_density 0.62
