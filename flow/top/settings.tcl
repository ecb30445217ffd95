# Top layout settings, read by the flow stages and by the floorplan check

# inputs
set build_dir build/toppnr
set netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/top/1_synth.v"}]
set sdc_file [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/meq_top_func.sdc"}]
set part_lef [expr {[info exists ::env(PART_LEF)] ? $::env(PART_LEF) : "build/part/meq_part.lef"}]
set part_lib [expr {[info exists ::env(PART_LIB_SS)] ? $::env(PART_LIB_SS) : "build/part/meq_part_ss.lib"}]
set part_lib_fast [expr {[info exists ::env(PART_LIB_FF)] ? $::env(PART_LIB_FF) : "build/part/meq_part_ff.lib"}]
set part_gds [expr {[info exists ::env(PART_GDS)] ? $::env(PART_GDS) : "build/part/6_final.gds"}]
set threads 4

# outline, west to east (um): west strip, SRAM column W, logic column, SRAM column E, spine head,
# partition column 1, column gap, partition column 2, east merge channel; each channel is at most
# $channel wide
set west_strip 10.0
set logic_column 40.0
set channel 12.0
set core_margin 1.08
set partition_step 0.576

# macros
set macro_names {fakeram7_256x256 fakeram_256x64}
set estimate_master fakeram7_256x256
set noise_master fakeram_256x64
set partition_master meq_part
set partition_places {u_part0 {1 north R0} u_part1 {2 north R0} u_part2 {1 south MX} u_part3 {2 south MX}}
set estimate_orientation {west MY east R0}
set noise_orientation MY
set noise_gap 3.24
set stack_gap 0.54
set macro_halo 0.54

# pins
set west_pins {west_*}
set spine_pins {clk rst_n}
set east_pins {east_*}
set north_pins {ahb_* irq hclk hresetn}
set south_pins {scan_* test_mode}
set pin_layers_horizontal {M4 M6}
set pin_layer_vertical M5

# routing and grid
set signal_layers M2-M7
set partition_only_layer M7
set edge_allowance 1.2
set clock_layers M4-M7
set mesh_layers {M8 M9}
set bump_pitch 50.0
set bump_pad 16.0
set tap_distance 25

# placement regions by register name, and scan
set east_region u_east_merge.*
set north_region u_regs.*
set north_left_out u_regs.u_queue.entries*
set place_density 0.55
set pin_mouth_depth 3.0
set utilization_target 72
set utilization_tolerance 4
set scan_chains {16 17 18 19}
set scan_clock_chains {clk {16 17 18} hclk {19}}

# clock tree and repair (ps)
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set repeater BUFx4_ASAP7_75t_SL
set clock_skew_limit 40
set port_window 25
set static_ports {scan_en test_mode rst_n hresetn}
set setup_margin 10
set hold_margin 5
set hold_buffer_target 800
set west_hold_offset 10
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set delay_guard 5
set staging_gate u_spine.u_staging_gate.u_icg
set staging_launch_gate u_west_in.u_smp_gate.u_icg
set route_slack_reach 60
set route_repair_rounds 2
