# ECO on the frozen top's routed database: the netlist change of flow/eco/cones.py, placement of the
# new cells in free sites, their clock leaf and scan chain, routing and repair of the changed nets

source flow/eco/session.tcl
read_top_constraints $sdc_file
source $platform_dir/setRC.tcl
estimate_as_extracted $platform_dir/rcx_patterns.rules
source $change_file

set block [ord::get_db_block]
set db [ord::get_db]
set added {}
set touched {}

proc master_named {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "eco: no cell $name" }
    return $master
}

# Instance names keep the brackets of the RTL's register names escaped, as the base's do; bare,
# the netlist writers read them as bus bits.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc inst_named {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} { error "eco: the base has no instance $name" }
    return $inst
}

proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc load_iterms {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# A net of the change: new, a base register's or macro's pin, an input port behind its buffer, or
# the input of an output port's buffer.
proc resolve {ref} {
    regexp {^(\w+):(.*)$} $ref -> kind name
    switch $kind {
        new {
            set net [$::block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
            return $net
        }
        reg {
            regexp {^(.*)/(\w+)$} $name -> inst_name pin
            set net [[[inst_named $inst_name] findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco: $name drives no net" }
            return $net
        }
        port {
            set net [[$::block findBTerm $name] getNet]
            set loads [load_iterms $net]
            if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                error "eco: input $name has no buffer of its own"
            }
            return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
        outin {
            set driver [output_iterm [[$::block findBTerm $name] getNet]]
            if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                error "eco: output $name has no buffer of its own"
            }
            return [[[$driver getInst] findITerm A] getNet]
        }
    }
    error "eco: reference $ref is of no known kind"
}

# fill out
remove_fillers
set base_names {}
foreach inst [$block getInsts] { dict set base_names [$inst getName] 1 }
global_route -start_incremental

# new registers, as scan flops
set new_flops {}
foreach entry $eco_flops {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [master_named [regsub $flop_master $master $scan_master]] [escaped $name]]
    foreach {pin ref} $pins { connect $inst $pin [resolve $ref] }
    lappend new_flops $inst
    lappend added $inst
}

# cone and read path cells
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [master_named $master] [escaped $name]]
    foreach {pin ref} $pins { connect $inst $pin [resolve $ref] }
    lappend added $inst
}

# endpoints: changed registers and the read data's output buffers
set released {}
foreach entry $eco_endpoints {
    lassign $entry name pin ref
    set inst [inst_named $name]
    lappend released [[[$inst findITerm $pin] getNet] getName]
    connect $inst $pin [resolve $ref]
}
foreach entry $eco_read_bits {
    lassign $entry port ref
    set buffer [[output_iterm [[$block findBTerm $port] getNet]] getInst]
    lappend released [[[$buffer findITerm A] getNet] getName]
    connect $buffer A [resolve $ref]
}

# base cells left without a reader, swept back from the nets that the endpoints left
set removed {}
while {[llength $released]} {
    set net [$block findNet [lindex $released 0]]
    set released [lrange $released 1 end]
    if {$net eq "NULL"} continue
    if {[llength [load_iterms $net]] || [llength [$net getBTerms]]} continue
    set driver [output_iterm $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![$master isCore] || [string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
            error "eco: [$inst getName] ([$master getName]) is left without a reader"
        }
        set dead 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                && ([llength [load_iterms [$iterm getNet]]] || [llength [[$iterm getNet] getBTerms]])} {
                set dead 0
            }
        }
        if {!$dead} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
                lappend released [$input getName]
                touch $input
            }
        }
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
        lappend removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
        foreach output $outputs {
            if {$output ne $net && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                dict unset touched [$output getName]
                odb::dbNet_destroy $output
            }
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
set report [open $report_dir/removed.txt w]
foreach entry [lsort -index 0 $removed] { puts $report [join $entry "  "] }
close $report
puts "eco: [llength $added] cells added, [llength $removed] base cells removed"

# placement
# Each new cell starts at the mean of its nets' other pins, repeated so that cells whose nets reach
# only other new cells follow them. Wide nets (resets, enables) would pull every cell to their middle
# and are left out. The legalizer then takes the nearest free sites, with every start cell locked.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pull {inst places} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::wide_net} continue
        set net_x 0.0
        set net_y 0.0
        set pins 0
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $places $other_inst]} {
                lassign [dict get $places $other_inst] x y
            } elseif {[$other_inst getPlacementStatus] ne "UNPLACED" && [$other_inst getPlacementStatus] ne "NONE"} {
                lassign [center $other_inst] x y
            } else {
                continue
            }
            set net_x [expr {$net_x + $x}]
            set net_y [expr {$net_y + $y}]
            incr pins
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2}]
            set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2}]
            incr pins
        }
        if {$pins == 0} continue
        set sum_x [expr {$sum_x + $net_x / $pins}]
        set sum_y [expr {$sum_y + $net_y / $pins}]
        incr count
    }
    if {$count == 0} { return "" }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set wide_net 24
set group [$block findGroup $eco_group]
if {$group eq "NULL"} { error "eco: no placement group $eco_group" }
set region_box [lindex [[$group getRegion] getBoundaries] 0]

proc legalize {cells} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $cells {
        if {[$inst getGroup] eq "NULL"} { $::group addInst $inst }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

proc place_new {cells} {
    set places {}
    for {set round 0} {$round < 12} {incr round} {
        foreach inst $cells {
            set place [pull $inst $places]
            if {$place ne ""} { dict set places $inst $place }
        }
    }
    set box $::region_box
    foreach inst $cells {
        if {![dict exists $places $inst]} { error "eco: [$inst getName] meets no placed cell" }
        lassign [dict get $places $inst] x y
        set x [expr {min(max($x, [$box xMin]), [$box xMax])}]
        set y [expr {min(max($y, [$box yMin]), [$box yMax])}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
    legalize $cells
}

place_new $added

# the cell of a list nearest to a point, the first one on a tie
proc nearest {insts x y} {
    set best ""
    foreach inst $insts {
        lassign [center $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# clock: the new flops' own leaf, a copy of the nearest leaf buffer of the ungated tree
set flop_x 0.0
set flop_y 0.0
foreach flop $new_flops {
    lassign [center $flop] x y
    set flop_x [expr {$flop_x + double($x) / [llength $new_flops]}]
    set flop_y [expr {$flop_y + double($y) / [llength $new_flops]}]
}
set leaf_drivers {}
foreach net [$block getNets] {
    if {![string match $eco_leaf_nets [$net getName]]} continue
    set driver [clock_driver $net]
    if {$driver ne ""} { lappend leaf_drivers $driver }
}
set nearest [nearest $leaf_drivers $flop_x $flop_y]
if {$nearest eq ""} { error "eco: no leaf net matches $eco_leaf_nets" }
lassign [center $nearest] x y
set nearest_distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
set leaf [odb::dbInst_create $block [$nearest getMaster] ${eco_prefix}hclk_leaf]
set leaf_net [odb::dbNet_create $block ${eco_prefix}hclk_leaf_clock]
$leaf_net setSigType CLOCK
connect $leaf A [[clock_input $nearest] getNet]
connect $leaf Y $leaf_net
foreach flop $new_flops { connect $flop CLK $leaf_net }
$leaf setLocation [expr {int($flop_x)}] [expr {int($flop_y)}]
$leaf setPlacementStatus PLACED
legalize [list $leaf]
lappend added $leaf
puts "eco: leaf [$leaf getName] copies [$nearest getName] ([[$nearest getMaster] getName]) on [[[clock_input $nearest] getNet] getName], [format %.1f [ord::dbu_to_microns [expr {int($nearest_distance)}]]] um from the new flops"

# scan: the new flops go into the fabric-clock chain after its flop nearest to them
# A chain runs from flop to flop through buffers only, so the walk follows buffers to the next SI.
proc next_scan_input {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [load_iterms $net] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm Y] getNet] }
        }
    }
    return ""
}

set chain {}
set net [[$block findBTerm $eco_chain_in] getNet]
while {[set si [next_scan_input $net]] ne ""} {
    lappend chain [$si getInst]
    set net [[[$si getInst] findITerm QN] getNet]
}
set chain_before [llength $chain]
if {$chain_before == 0} { error "eco: no flop on the chain from $eco_chain_in" }
set after [nearest $chain $flop_x $flop_y]
set successor [next_scan_input [[$after findITerm QN] getNet]]

# the new flops in a path from that flop, each to the nearest one left
set order {}
set from $after
set left $new_flops
while {[llength $left]} {
    set best [nearest $left {*}[center $from]]
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set from $best
}
# The enable comes from a copy of the buffer that drives the neighbour's enable, on the same input
# net, placed among the new flops: on the neighbour's own net, 30 more loads took its edge to 304 ps.
set enable_net [[$after findITerm SE] getNet]
set enable_driver [clock_driver $enable_net]
if {$enable_driver ne "" && [string match BUF* [[$enable_driver getMaster] getName]]} {
    set enable_buffer [odb::dbInst_create $block [$enable_driver getMaster] ${eco_prefix}scan_enable]
    connect $enable_buffer A [[$enable_driver findITerm A] getNet]
    set enable_net [odb::dbNet_create $block ${eco_prefix}scan_enable_net]
    connect $enable_buffer Y $enable_net
    $enable_buffer setLocation [expr {int($flop_x)}] [expr {int($flop_y)}]
    $enable_buffer setPlacementStatus PLACED
    lappend added $enable_buffer
    set legal_later $enable_buffer
    puts "eco: scan enable [$enable_buffer getName] copies [$enable_driver getName] ([[$enable_driver getMaster] getName])"
}
set feed [expr {$successor ne "" ? [$successor getNet] : [[$after findITerm QN] getNet]}]
foreach flop $order {
    connect $flop SE $enable_net
    connect $flop SI $feed
    set feed [[$flop findITerm QN] getNet]
}
if {$successor ne ""} {
    connect [$successor getInst] SI $feed
} else {
    set out_term [$block findBTerm $eco_chain_out]
    touch [$out_term getNet]
    $out_term disconnect
    $out_term connect $feed
    touch $feed
}
if {[info exists legal_later]} { legalize [list $legal_later] }
puts "eco: chain $eco_chain_in takes [llength $order] new flops after [$after getName]: $chain_before to [expr {$chain_before + [llength $order]}] flops"
set report [open $report_dir/chain.txt w]
puts $report "$eco_chain_in [expr {$chain_before + [llength $order]}] flops, new ones after [$after getName]: [lmap flop $order { $flop getName }]"
close $report

write_db $eco_dir/1_edit.odb
write_def $eco_dir/1_edit.def

# cells placed inside the register strip
set outside 0
foreach inst $added {
    set box [$inst getBBox]
    if {[$box xMin] < [$region_box xMin] || [$box xMax] > [$region_box xMax]
        || [$box yMin] < [$region_box yMin] || [$box yMax] > [$region_box yMax]} {
        incr outside
    }
}
if {$outside} { error "eco: $outside new cells lie outside the register strip" }

# repair and routing of the changed nets only
# Every start cell and every net that the change left alone is held, so that repair can only size
# the new cells and buffer the new and changed nets.
set new_names {}
foreach inst $added { dict set new_names [$inst getName] 1 }
set held {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $new_names [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { touch [$iterm getNet] }
    }
}
foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $touched [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set rerouted [dict size $touched]
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $report_dir/1_eco_congestion.rpt
puts "eco: $rerouted nets rerouted"

# cells that are not in the base, fill aside
proc added_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::base_names [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { lappend cells $inst }
    }
    return $cells
}

# detailed route of the changed nets, then repair at SS and FF on their extracted wires
# A routed design is timed on extracted wires only, so repair waits for the detailed route.
detailed_route -output_drc $report_dir/1_eco_drc.rpt
repair_on_routes $platform_dir/rcx_patterns.rules
set repair_cells {}
foreach inst [added_cells] {
    if {![dict exists $new_names [$inst getName]]} { lappend repair_cells $inst }
}
puts "eco: repair on routes added [llength $repair_cells] cells"

# holds released, fill back
foreach object $held { $object setDoNotTouch 0 }
filler_placement {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_macros
check_supplies {VDD VSS}
check_wiring
check_top_constraints $report_dir/1_eco_unconstrained.txt

set cells [added_cells]
set report [open $report_dir/added.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    puts $report "[$inst getName]  [[$inst getMaster] getName]"
}
close $report
puts "eco: [llength $cells] cells added, [llength $removed] removed, $rerouted nets rerouted"

write_db $eco_dir/2_route.odb
write_def $eco_dir/2_route.def
write_verilog $eco_dir/2_route.v

# timing on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_skew > $report_dir/2_route_skew.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/2_route_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/2_route_hold.txt
report_checks -path_delay max -through [get_pins ${eco_prefix}*/*] -group_path_count 10 -digits 1 > $report_dir/2_route_eco_setup.txt
report_checks -path_delay min -through [get_pins ${eco_prefix}*/*] -group_path_count 10 -digits 1 > $report_dir/2_route_eco_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
