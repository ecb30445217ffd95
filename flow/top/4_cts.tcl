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

# SRAM clock gates
# Each SRAM's clock passes a gate of its own (u_clock_gate), open in access cycles. The tree builder
# would put the five gates on one tree with the partitions, so they are taken off the clock before
# the tree and hung on the register tree beside their SRAMs after it.
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_names} continue
    set gate [clock_driver [[$inst findITerm clk] getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [$inst getName]/clk is not driven by a clock gate"
    }
    set pin [$gate findITerm CLK]
    if {[[$pin getNet] getName] ne "clk"} {
        error "cts: [$gate getName]/CLK is on [[$pin getNet] getName], not on the clock port"
    }
    $pin disconnect
    lappend sram_gates [list $inst $gate]
}

# clock trees of clk and hclk
# The partitions' clock pins count with their insertion delay from the timing view, so that
# registers on both sides of their edges get the clock together.
build_clock_trees $clock_root_buffer $clock_buffers $clock_skew_limit
estimate_parasitics -placement
repair_clock_nets
report_clock_skew > $report_dir/4_cts_skew_tree.txt

# Each SRAM gate stands beside its SRAM's clock pin, with a twin of the nearest leaf buffer of the
# ungated clk tree (one that only buffers lead to from the port) behind it to drive the pin: the
# gate itself (ICGx1) took 150 ps to the macro's clock pin. In release 1.1 the SRAM hung on such a
# twin directly, and its data pins, which need 50 ps of hold at every corner, were repaired against
# that arrival. The gate is fed from the point of the leaf's way up the tree that brings the pin
# nearest to that arrival again, one buffer up or more, so that the gate's own delay does not take
# the hold buffers back. Hung on the leaf net itself, an SRAM slowed its neighbours' clock edges
# past the slew limit.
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

# A twin of a leaf buffer, on the same input net and placed at x y (dbu), driving a new clock net
proc twin_buffer {driver name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

set leaves [leaf_nets]
if {![llength $leaves]} { error "cts: no ungated leaf of the clk tree found" }
proc arrival {iterm} {
    get_property [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]] arrival_max_rise
}
estimate_parasitics -placement
foreach pair $sram_gates {
    lassign $pair ram gate
    set pin [$ram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best {}
    foreach leaf $leaves {
        lassign $leaf net driver
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance $driver] }
    }
    lassign $best net distance driver
    set target [arrival [$driver findITerm Y]]

    # the gate and its buffer beside the pin
    set gated_net [$pin getNet]
    $pin disconnect
    set buffer [twin_buffer $driver sram_[string map {. _ [ _ ] _ \\ {}} [$ram getName]] $pin_x $pin_y]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $gated_net
    $pin connect [[$buffer findITerm Y] getNet]
    $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $gate setPlacementStatus PLACED

    # feeds up the leaf's way to the port, the nearest in arrival kept
    set gate_clock [$gate findITerm CLK]
    set feeds {}
    set up $driver
    while {[llength $feeds] < 3 && $up ne "" && [string match BUF* [[$up getMaster] getName]]} {
        set feed [[$up findITerm A] getNet]
        $gate_clock connect $feed
        estimate_parasitics -placement
        lappend feeds [list $feed [expr {[arrival $pin] - $target}]]
        $gate_clock disconnect
        set up [clock_driver $feed]
    }
    set chosen [lindex [lsort -real -index 1 [lmap feed $feeds { list [lindex $feed 0] [expr {abs([lindex $feed 1])}] [lindex $feed 1] }]] 0]
    $gate_clock connect [lindex $chosen 0]
    estimate_parasitics -placement
    set level [expr {[lsearch -index 0 $feeds [lindex $chosen 0]] + 1}]
    puts "cts: [$gate getName] from [[lindex $chosen 0] getName], $level up from [$driver getName] [format %.1f [ord::dbu_to_microns $distance]] um away; [$ram getName]/clk [format %+.1f [lindex $chosen 2]] ps from the leaf's arrival (tried [join [lmap feed $feeds { format %+.1f [lindex $feed 1] }] {, }])"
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

# staging gate on its launch gate's branch
# The spine's staging registers capture the west sample registers (88 of the 100 staging ends
# that missed hold in release 1.1), and the tree may hang their gate on a leaf of another branch,
# far from it: that took 272 hold buffers on global routes. Unless the gate's clock already
# passes the input net of its launch gate's leaf buffer, it takes its clock from that net through
# a twin of the leaf buffer placed beside it, or through two in a row where the staging branch
# behind the gate is shallower than the launch branch. An early staging clock only moves the miss
# to the registers that the staging registers launch to, so the feed kept is the one with the
# least sum of hold shortfalls under the margin.
proc hold_shortfall {} {
    set total 0.0
    foreach path_end [find_timing_paths -path_delay min -slack_max $::hold_margin -group_path_count 100000 -endpoint_path_count 1] {
        set total [expr {$total + $::hold_margin - [$path_end slack] * 1e12}]
    }
    return $total
}

# a chain of twins of a leaf buffer from the leaf's input net to a pin, at the pin's cell
proc feed_by_twins {pin leaf count} {
    set block [ord::get_db_block]
    lassign [[$pin getInst] getLocation] x y
    set buffers {}
    set driver $leaf
    for {set index 0} {$index < $count} {incr index} {
        set buffer [twin_buffer $driver staging_gate_$index $x $y]
        if {$index > 0} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [[[lindex $buffers end] findITerm Y] getNet]
        }
        lappend buffers $buffer
    }
    $pin disconnect
    $pin connect [[[lindex $buffers end] findITerm Y] getNet]
    return $buffers
}

proc remove_twins {buffers} {
    foreach buffer [lreverse $buffers] {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

set gate [$block findInst $staging_gate]
set launch_leaf [clock_driver [[[$block findInst $staging_launch_gate] findITerm CLK] getNet]]
if {$launch_leaf eq "" || ![string match BUF* [[$launch_leaf getMaster] getName]]} {
    error "cts: $staging_launch_gate has no leaf buffer"
}
set gate_clock [$gate findITerm CLK]
set feed [$gate_clock getNet]
set branch [[$launch_leaf findITerm A] getNet]
set net $feed
while {$net ne $branch && [set driver [clock_driver $net]] ne ""} {
    set net [[clock_input $driver] getNet]
}
if {$net eq $branch} {
    puts "cts: $staging_gate hangs below [$branch getName], as $staging_launch_gate does, from [[clock_driver $feed] getName]"
} else {
    estimate_parasitics -placement
    set best [list 0 [hold_shortfall]]
    set tries [list "[$feed getName] [format %.0f [lindex $best 1]] ps"]
    foreach count {1 2} {
        set buffers [feed_by_twins $gate_clock $launch_leaf $count]
        estimate_parasitics -placement
        set shortfall [hold_shortfall]
        lappend tries "$count twins [format %.0f $shortfall] ps"
        if {$shortfall < [lindex $best 1]} { set best [list $count $shortfall] }
        $gate_clock disconnect
        remove_twins $buffers
        $gate_clock connect $feed
    }
    if {[lindex $best 0] > 0} {
        feed_by_twins $gate_clock $launch_leaf [lindex $best 0]
        global_connect
    }
    estimate_parasitics -placement
    puts "cts: $staging_gate fed by [lindex $best 0] twins of [$launch_leaf getName]; hold shortfall [join $tries {, }]"
}
read_top_constraints $sdc_file

# Repair prices wires as extraction will, not by the platform's layer averages: on those, the
# staging gate's long feed read twice its routed delay, and hold repair buffered for the offset.
estimate_as_extracted $platform_dir/rcx_patterns.rules
estimate_parasitics -placement

# west input delay cells
# A west input's minimum delay is 0 ns from the mean arrival, with its register at the mean, so
# each missed hold by some 40 ps, which repair met with three or four hold buffers on the path.
# One delay cell beside the input's loads now takes their place, the smallest that leaves the hold
# margin and $delay_guard ps more, since the wires that the routes bring are not yet known. The
# pin's buffer drives the wire: a weak delay cell beside the pin broke the slew limit where the
# register lay 44 um inside. An earlier leaf for those registers would only move the miss to the
# SRAM and staging inputs that they launch to.
proc hold_slack {pin_name} {
    get_property [get_pins $pin_name] slack_min
}

# The delay cells are barred from repair, which would take them for any short path.
unset_dont_use $delay_cells
set delay_inserted {}
foreach port [get_ports -filter "direction == input" west_*] {
    set net [[$block findBTerm [get_name $port]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set pin_buffer [[lindex [$net getITerms] 0] getInst]
    set buffer_output [string map {\\ {}} [$pin_buffer getName]]/Y
    if {[hold_slack $buffer_output] >= $hold_margin + $delay_guard} continue
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $buffer_output]] -filter "direction == input"]
    set x 0
    set y 0
    set load_iterms [lsearch -all -inline -not [[[$pin_buffer findITerm Y] getNet] getITerms] [$pin_buffer findITerm Y]]
    foreach iterm $load_iterms {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x / double([llength $load_iterms])}]
        set y [expr {$y + $load_y / double([llength $load_iterms])}]
    }
    set cell [insert_buffer -buffer_cell [lindex $delay_cells end] -load_pins $loads \
        -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]] -buffer_name west_delay -net_name west_delay]
    set inst [$block findInst [get_full_name $cell]]
    if {[$pin_buffer getGroup] ne "NULL"} { [$pin_buffer getGroup] addInst $inst }
    lappend delay_inserted $inst
}
estimate_parasitics -placement
set delay_sizes {}
foreach inst $delay_inserted {
    set output [string map {\\ {}} [$inst getName]]/Y
    set size [lindex $delay_cells end]
    foreach smaller [lreverse [lrange $delay_cells 0 end-1]] {
        replace_cell [get_cells [string map {\\ {}} [$inst getName]]] $smaller
        if {[hold_slack $output] < $hold_margin + $delay_guard} {
            replace_cell [get_cells [string map {\\ {}} [$inst getName]]] $size
            break
        }
        set size $smaller
    }
    $inst setDoNotTouch 1
    dict incr delay_sizes $size
}
set_dont_use $delay_cells
puts "cts: [llength $delay_inserted] west input delay cells ([join [lmap {size count} $delay_sizes { string cat "$count $size" }] {, }])"
estimate_parasitics -placement

report_clock_skew > $report_dir/4_cts_skew.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_setup_tree.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_hold_tree.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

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
