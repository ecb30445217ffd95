# Partition floorplan: outline, SRAMs, rows and taps, pins, scan flops and the supply grid

source flow/part/settings.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
set build_dir build/part

read_verilog $build_dir/1_synth.v
link_design meq_part
read_sdc constraints/meq_part_func.sdc
source $platform_dir/setRC.tcl

# outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# SRAMs
# Both stand flush with the west core edge, H memory first from the south. MY turns their pins,
# which the LEF puts on the west side, towards the logic.
set core [$block getCoreArea]
set macro_x [expr {[$core xMin] / double($dbu)}]
set macro_y [expr {[$core yMin] / double($dbu)}]
foreach macro_name $macro_names {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $macro_name} continue
        place_macro -macro_name [$inst getName] -location [list $macro_x $macro_y] -orientation $macro_orientation
        set macro_y [expr {[[$inst getBBox] yMax] / double($dbu) + $macro_gap}]
    }
}
check_macros

# rows, taps and end caps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins: beats, clock, reset, BIST and scan on the south edge, results on the north edge, each
# where release 1.1's partition has it, so that the top's wiring to the four copies keeps its
# shape. The pin placer's result follows the netlist, so a new synthesis would move them.
source flow/part/pins.tcl

# scan flops, stitched after the first placement
scan_swap scan_en

# supply grid
source flow/part/grid.tcl
check_supplies {VDD VSS} -floorplanning

write_db $build_dir/2_floorplan.odb
