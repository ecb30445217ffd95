# Top clock tree against the partitions' insertion delay, then setup and hold repair at SS and FF

set input_stage 3_place
source flow/top/session.tcl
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
build_clock_trees $clock_root_buffer $clock_buffers $clock_skew_limit
estimate_parasitics -placement
repair_clock_nets
report_clock_skew > $report_dir/4_cts_skew_tree.txt

# Each SRAM gets a buffer of its own beside its clock pin, a twin of the nearest leaf buffer of the
# ungated clk tree (one that only buffers lead to from the port) on the same input net, so that
# the SRAM keeps the free-running clock at the leaves' time. Hung on the leaf net itself, an SRAM
# slowed its neighbours' clock edges past the slew limit.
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
    set ram [$pin getInst]
    set name [string map {. _ [ _ ] _ \\ {}} [$ram getName]]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_sram_$name]
    set ram_net [odb::dbNet_create $block clknet_sram_$name]
    $ram_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $ram_net
    $pin connect $ram_net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "cts: [$ram getName]/clk from [$buffer getName], a twin of [$driver getName] [format %.1f [ord::dbu_to_microns $distance]] um away"
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# port budgets against the tree, and both modes for repair
read_top_constraints $sdc_file
estimate_parasitics -placement

# port registers near the mean arrival
# Every register on a port path must lie within 5% of the period of its clock's mean arrival. The
# tree reached the east merge registers through a gated branch some 100 ps after the mean. A leaf
# buffer of port registers that lies more than $port_window ps from the mean moves up its tree, a
# buffer at a time, as long as each move brings its registers nearer to the mean. Moves never pass
# a clock gate.
proc mean_arrival {registers} {
    set total 0.0
    foreach inst $registers {
        set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    }
    expr {$total / [llength $registers]}
}

set registers_by_clock {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    dict lappend registers_by_clock [clock_port_of $inst] $inst
}
# registers that the ports reach through logic, forwards from inputs and back from outputs
proc port_registers {} {
    set found {}
    set seen {}
    set queue {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] in $::static_ports} continue
        lappend queue [list $net [$bterm getIoType]]
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net direction
        if {[dict exists $seen "$direction [$net getName]"]} continue
        dict set seen "$direction [$net getName]" 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {$direction eq "INPUT" && ![$iterm isInputSignal]} continue
            if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
            if {[$master isSequential]} {
                if {[[$iterm getMTerm] getName] in {D SI QN Q}} { dict set found [$inst getName] 1 }
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND CLOCK}} continue
                if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction eq "OUTPUT" && [$other isInputSignal])} {
                    lappend queue [list [$other getNet] $direction]
                }
            }
        }
    }
    return $found
}

set port_instances [port_registers]
set groups {}
dict for {clock registers} $registers_by_clock {
    foreach inst $registers {
        if {![dict exists $port_instances [$inst getName]]} continue
        set driver [clock_driver [[$inst findITerm CLK] getNet]]
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            dict lappend groups [list $clock [$driver getName]] $inst
        }
    }
}
# Move a clock input pin up its tree, a buffer at a time, while that brings the registers nearer
# to the mean; the last move that doesn't is taken back.
proc move_up {input members mean window} {
    set moves 0
    set offset [expr {[mean_arrival $members] - $mean}]
    while {$offset > $window} {
        set parent [clock_driver [$input getNet]]
        if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} break
        set previous [$input getNet]
        $input disconnect
        $input connect [[$parent findITerm A] getNet]
        estimate_parasitics -placement
        set moved [expr {[mean_arrival $members] - $mean}]
        if {abs($moved) >= abs($offset)} {
            $input disconnect
            $input connect $previous
            estimate_parasitics -placement
            break
        }
        set offset $moved
        incr moves
    }
    list $moves $offset
}

# The gate that heads a leaf's branch moves first, then the leaf buffer itself.
set moves 0
dict for {key members} $groups {
    lassign $key clock buffer_name
    set mean [mean_arrival [dict get $registers_by_clock $clock]]
    set buffer [$block findInst $buffer_name]
    set inputs {}
    set head $buffer
    while {[set head [clock_driver [[clock_input $head] getNet]]] ne ""} {
        if {[string match ICG* [[$head getMaster] getName]]} {
            lappend inputs [$head findITerm CLK]
            break
        }
        if {![string match BUF* [[$head getMaster] getName]]} break
    }
    lappend inputs [$buffer findITerm A]
    foreach input $inputs {
        lassign [move_up $input $members $mean $port_window] count offset
        incr moves $count
    }
    if {abs($offset) > $port_window} {
        puts "cts: port registers of $buffer_name lie [format %+.1f $offset] ps from the mean of $clock"
    }
}
puts "cts: $moves moves of leaf buffers towards the mean arrival, [dict size $groups] leaves of port registers"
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

# spare cells, a cluster every 50 um for about 1% of the placed cells
source flow/common/spares.tcl
place_spare_cells 50 $macro_halo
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
