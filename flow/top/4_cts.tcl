# Top clock tree against the partitions' insertion delay, then setup and hold repair at SS and FF

source flow/top/settings.tcl
set corners {SS FF}
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/top/timing.tcl
set_thread_count $threads
set report_dir $build_dir/reports
file mkdir $report_dir

read_lef $part_lef
read_liberty -corner ss $part_lib
read_liberty -corner ff $part_lib_fast
read_db $build_dir/3_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
# The tree is routed on M4 to M7, far below the platform's clock wire estimate, so it is priced
# as M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would put the five SRAMs on one tree with the partitions. They are taken off
# before the tree and hung on the register tree beside them after it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_names} continue
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
        error "cts: [$inst getName]/clk is on [[$pin getNet] getName], not on the clock port"
    }
    $pin disconnect
    lappend sram_clocks $pin
}

# clock trees of clk and hclk
# The partitions' clock pins count with their insertion delay from the timing view, so that
# registers on both sides of their edges get the clock together.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_limit
estimate_parasitics -placement
repair_clock_nets
report_clock_skew > $report_dir/4_cts_skew_tree.txt

# Hang each SRAM on the nearest leaf net of the ungated clk tree, one that only buffers lead to
# from the port, so that the SRAM keeps the free-running clock.
proc ungated_leaf {net} {
    while {[$net getName] ne "clk"} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

proc leaf_nets {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver {}
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match *DF* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$driver eq "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} continue
        if {[ungated_leaf $net]} { lappend leaves [list $net $driver] }
    }
    return $leaves
}

set leaves [leaf_nets]
if {![llength $leaves]} { error "cts: no ungated leaf of the clk tree found" }
foreach pin $sram_clocks {
    lassign [$pin getAvgXY] found pin_x pin_y
    set best {}
    foreach leaf $leaves {
        lassign $leaf net driver
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance $driver] }
    }
    lassign $best net distance driver
    $pin connect $net
    puts "cts: [[$pin getInst] getName]/clk on [$net getName] from [$driver getName], [format %.1f [ord::dbu_to_microns $distance]] um away"
}
set_propagated_clock [all_clocks]

# port budgets against the tree, and both modes for repair
read_top_constraints $sdc_file
estimate_parasitics -placement

report_clock_skew > $report_dir/4_cts_skew.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_setup_tree.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_hold_tree.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_macros
check_supplies {VDD VSS}
check_top_constraints $report_dir/4_cts_unconstrained.txt

# timing at both corners
estimate_parasitics -placement
report_clock_skew > $report_dir/4_cts_skew.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
