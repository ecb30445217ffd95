# Scan insertion by odb: the layout tool has no scan commands

# Swap every DFFHQN for the SDFH of the same drive and threshold, and tie its SE to enable_port.
# odb can't swap masters with other pins, so each flop is rebuilt under its own name.
proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr count
    }
    puts "scan_swap: $count flops"
    return $count
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc scan_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitch scan flops into one chain per input port, by location: all SDFH flops, or those given
# (a top stitches each clock's flops apart). The flops are cut into
# vertical strips, one a chain, in the order of the chains' input pins along the edge. Each chain
# climbs the west half of its strip and comes back down the east half, so that it starts and
# ends near the south edge. A chain never ends on a synchronizer's first stage (last_excluded).
# With group_proc, each strip's flops stay in that order but are gathered by the key that
# group_proc gives each flop, the groups in the order in which they first appear.
proc scan_stitch {in_ports out_ports {chosen {}} {last_excluded {*first_stage*}} {group_proc {}}} {
    set block [ord::get_db_block]
    if {![llength $chosen]} {
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} { lappend chosen $inst }
        }
    }
    # Spare flops stay out of the chains, because their inputs are tied off until a metal-only
    # change takes them.
    set chosen [lmap inst $chosen { expr {[string match spare_* [$inst getName]] ? [continue] : $inst} }]
    set flops [lmap inst $chosen { list $inst {*}[scan_location $inst] }]
    set chain_count [llength $in_ports]
    set ports {}
    foreach in_port $in_ports out_port $out_ports {
        set box [[lindex [[$block findBTerm $in_port] getBPins] 0] getBBox]
        lappend ports [list $in_port $out_port [$box xMin]]
    }
    set ports [lsort -integer -index 2 $ports]

    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lrange $flops $first $last]
        set middle [expr {[llength $strip] / 2}]
        set order [concat \
            [lsort -integer -index 2 [lrange $strip 0 [expr {$middle - 1}]]] \
            [lsort -integer -decreasing -index 2 [lrange $strip $middle end]]]
        set order [lmap entry $order { lindex $entry 0 }]
        if {$group_proc ne ""} {
            set groups {}
            foreach inst $order { dict lappend groups [$group_proc $inst] $inst }
            set order [concat {*}[dict values $groups]]
        }

        set end [expr {[llength $order] - 1}]
        for {set place $end} {$place >= 0 && [string match $last_excluded [[lindex $order $place] getName]]} {incr place -1} {}
        if {$place < 0} { error "scan_stitch: chain $chain holds only excluded flops" }
        if {$place != $end} {
            set moved [lindex $order $place]
            set order [lreplace $order $place $place]
            lappend order $moved
        }

        lassign [lindex $ports $chain] in_port out_port
        set in_term [$block findBTerm $in_port]
        set net [$in_term getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${in_port}_chain"]
            $in_term connect $net
        }
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set net [scan_output_net $inst]
        }

        # the RTL ties the chain output low: drop the tie and hang the port on the last flop
        set out_term [$block findBTerm $out_port]
        set old_net [$out_term getNet]
        if {$old_net ne "NULL"} {
            foreach iterm [$old_net getITerms] {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            $out_term disconnect
            if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
        $out_term connect $net
        lappend lengths [llength $order]
    }
    puts "scan_stitch: chains of [join $lengths {, }] flops"
    return $lengths
}
