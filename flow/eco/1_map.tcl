# Metal-only change on the base's routed top: the spares of flow/eco/map.py take the new function,
# the new flops join hclk leaves and the fabric-clock chain, and no cell is added, moved or resized.
# Nets that lose a pin lose their wires too and are routed again whole; nets that only gain pins keep
# their wires and get a branch in the route stage.

set input_stage 5_2_route
source flow/top/session.tcl
set eco_dir build/ecopnr
set report_dir $eco_dir/reports
file mkdir $report_dir
source $eco_dir/map.tcl

set block [ord::get_db_block]
set base_nets {}
foreach net [$block getNets] { dict set base_nets [$net getName] 1 }
set gained {}
set lost {}

# Instance names keep the RTL's escaped brackets.
proc inst_named {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    if {$inst eq "NULL"} { error "eco: the base has no instance $name" }
    return $inst
}

proc net_of {signal} {
    regexp {^(base|eco):(.*)$} $signal -> kind name
    if {$kind eq "base"} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { error "eco: the base has no net $name" }
        return $net
    }
    set net [$::block findNet eco_$name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block eco_$name] }
    return $net
}

# A spare and its tie net are kept from the tools by dont_touch until they are used.
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} return
        if {[string match spare_* [$inst getName]]} {
            $old setDoNotTouch 0
            $inst setDoNotTouch 0
        }
        dict lappend ::lost [$old getName] "[$inst getName]/$pin"
        $iterm disconnect
    }
    $iterm connect $net
    dict lappend ::gained [$net getName] "[$inst getName]/$pin"
}

# spare flops and gates
set new_flops {}
foreach entry $eco_flops {
    lassign $entry name register pins
    set inst [inst_named $name]
    foreach {pin signal} $pins { connect $inst $pin [net_of $signal] }
    lappend new_flops $inst
    puts "eco: $name holds $register"
}
foreach entry $eco_gates {
    lassign $entry name pins load
    set inst [inst_named $name]
    foreach {pin signal} $pins { connect $inst $pin [net_of $signal] }
    if {$load ne ""} {
        regexp {^(.*)/(\w+)$} $load -> load_inst load_pin
        connect [inst_named $load_inst] $load_pin [[$inst findITerm Y] getNet]
    }
}

# scan: after the chosen flop of the fabric-clock chain, on its scan enable
proc load_iterms {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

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

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set after [inst_named $eco_chain_after]
set successor [next_scan_input [[$after findITerm QN] getNet]]
if {$successor eq ""} { error "eco: no scan input follows [$after getName]" }
set feed [$successor getNet]
# the order of the new flops with the shortest path from the chosen flop to its old successor
proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc orders {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set result {}
    foreach item $items {
        foreach rest [orders [lsearch -all -inline -not -exact $items $item]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}

set order ""
foreach candidate [orders $new_flops] {
    set length 0
    set from $after
    foreach flop [concat $candidate [list [$successor getInst]]] {
        set length [expr {$length + [distance $from $flop]}]
        set from $flop
    }
    if {$order eq "" || $length < $best_length} {
        set order $candidate
        set best_length $length
    }
}
set enable [[$after findITerm SE] getNet]
foreach flop $order {
    connect $flop SE $enable
    connect $flop SI $feed
    set feed [[$flop findITerm QN] getNet]
}
connect [$successor getInst] SI $feed
puts "eco: chain [lmap inst [concat [list $after] $order [list [$successor getInst]]] { $inst getName }]"
set report [open $report_dir/chain.txt w]
puts $report "after [$after getName]: [lmap flop $order { $flop getName }], then [[$successor getInst] getName]"
close $report

# Nets to route: the new ones; the base nets that lost a pin, whole and without their wires; and
# branches to the base nets that only gained pins.
set routes {}
dict for {name pins} $gained {
    if {![dict exists $base_nets $name]} {
        lappend routes [list new $name]
    } elseif {![dict exists $lost $name]} {
        lappend routes [list branch $name {*}$pins]
    }
}
dict for {name pins} $lost {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { error "eco: $name is left with fewer than two pins" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend routes [list reroute $name]
}
set report [open $eco_dir/routes.txt w]
foreach route [lsort -index 1 $routes] { puts $report [join $route " "] }
close $report
set counts {}
foreach route $routes { dict incr counts [lindex $route 0] }
puts "eco: nets to route $counts"

write_db $eco_dir/1_map.odb
write_def $eco_dir/1_map.def
write_verilog $eco_dir/1_map.v
