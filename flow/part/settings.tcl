# Partition layout settings, read by the flow stages and by the floorplan check

# outline (um): 2872 sites by 378 rows, the core 20 sites and 4 rows inside
set die_width 155.088
set die_height 102.06
set core_margin_x 1.08
set core_margin_y 1.08

# SRAMs flush with the west core edge, H memory at the south end
set macro_names {fakeram7_64x256 fakeram7_128x64}
set macro_orientation MY
set macro_gap 2.16
set macro_halo 1.08

# pins
set south_pins {clk rst_n in_valid in_beat* in_data* in_exp* in_last bist_start bist_done bist_fail* scan_en scan_in* scan_out*}
set north_pins {out_valid out_data* out_exp* out_last}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing and grid
set signal_layers M2-M6
set supply_pin_layer M6
set tap_distance 25

# placement and scan
set place_density 0.62
set utilization_target 54
set utilization_tolerance 4
set scan_chains 4

# spare cells: a cluster every 20 um gives about 1% of the placed cells, where 40 um would give 0.2%
set spare_pitch 20

# clock tree and repair (ps)
set clock_skew_limit 40
set setup_margin 22
set hold_margin 5
