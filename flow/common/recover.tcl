# Threshold recovery on a routed level, shared by the partition's and the top's recovery stages

# A cell goes one threshold up at a time, SLVT to LVT and LVT to RVT. The flavours share
# footprint and pins, so swapMaster leaves every route as it is.
set recover_next_vt {SL L L R}

# The FF views of the RVT XOR2 and XNOR2 cells lack timing groups that the SS views have (see the
# platform's dont-use list), so no cell becomes one.
set recover_excluded_targets {XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R}

# Cells with more than this much slack over the stop take their step together, without a check
# of their own: no path here is deep enough for its steps to add up to it.
set recover_batch_room 250.0

# cells that keep their thresholds, by the timer's names; a stage may fill it
set recover_kept {}

# cells on the paths through every port but the excluded ones, the registers at their ends included
proc recover_port_cells {excluded} {
    set cells {}
    foreach port [get_ports *] {
        if {[get_full_name $port] in $excluded} continue
        if {[get_property $port direction] eq "input"} {
            set found [get_fanout -from $port -only_cells -flat]
        } else {
            set found [get_fanin -to $port -only_cells -flat]
        }
        foreach cell $found {
            set name [get_full_name $cell]
            if {$name ne ""} { dict set cells $name 1 }
        }
    }
    return $cells
}

proc recover_target {master_name} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> stem vt]} { return "" }
    set target $stem[dict get $::recover_next_vt $vt]
    foreach pattern $::recover_excluded_targets {
        if {[string match $pattern $target]} { return "" }
    }
    return $target
}

proc recover_vt {master_name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} { return $vt }
    return ""
}

# Logic cells that may change: not the clock network (buffers, inverters and gates that drive a
# clock net), not cells kept by dont_touch, fixed or named in recover_kept, and not fill, decap or
# taps, which have no timing view.
proc recover_candidates {flavour} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [recover_vt $name] ne $flavour || [recover_target $name] eq ""} continue
        if {[regexp {^(FILLER|DECAP|TAPCELL|ICG)} $name] || [$inst isDoNotTouch]} continue
        if {[dict exists $::recover_kept [string map {\\ {}} [$inst getName]]]} continue
        if {[$inst getPlacementStatus] ni {PLACED}} continue
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {!$clock} { lappend found $inst }
    }
    return $found
}

# worst setup slack of the paths through a cell's pins; paths through the cells that drive its
# inputs too, where asked, since its input load changes theirs
proc recover_slack {inst {with_drivers 0}} {
    set worst 1e30
    set sta_inst [sta::find_instance [$inst getName]]
    set pins [get_pins -of_objects $sta_inst]
    if {$with_drivers} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend pins {*}[get_pins -quiet [string map {\\ {}} [[$other getInst] getName]]/[[$other getMTerm] getName]]
                }
            }
        }
    }
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc recover_swap {inst master_name} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
}

# One threshold step for every cell of a flavour whose paths keep the stop, the cells with most
# slack first. Each step is timed where it can cost: it is taken back if a path through the cell
# or its drivers falls under the stop.
proc recover_step {flavour stop} {
    set queue {}
    foreach inst [recover_candidates $flavour] {
        lappend queue [list [recover_slack $inst] $inst]
    }
    set queue [lsort -real -decreasing -index 0 $queue]
    set batched 0
    set stepped 0
    set returned 0
    foreach entry $queue {
        lassign $entry slack inst
        if {$slack < $stop} break
        if {$slack >= $stop + $::recover_batch_room} {
            recover_swap $inst [recover_target [[$inst getMaster] getName]]
            incr batched
            continue
        }
        if {[recover_slack $inst] < $stop} continue
        set master [[$inst getMaster] getName]
        recover_swap $inst [recover_target $master]
        if {[recover_slack $inst 1] < $stop} {
            recover_swap $inst $master
            incr returned
        } else {
            incr stepped
        }
    }
    puts "recover: $flavour cells [llength $queue], $batched stepped in the batch, $stepped one by one, $returned taken back"
    expr {$batched + $stepped}
}

# A step also changes the load on the nets that feed the cell, so a path beside it can fall under
# the stop. The stepped cells on such a path, and those that load its nets, step back, worst path
# first.
proc recover_restore {changed stop} {
    set returned 0
    for {set round 0} {$round < 10} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max [expr {$stop - 0.01}]]
        if {![llength $paths]} break
        set count $returned
        foreach path $paths {
            set cells {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                lappend cells {*}[get_cells -quiet -of_objects $pin]
                set net [get_nets -quiet -of_objects $pin]
                if {[llength $net]} {
                    lappend cells {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == input"]]
                }
            }
            foreach cell $cells {
                set inst [sta::sta_to_db_inst $cell]
                set name [$inst getName]
                if {[dict exists $changed $name]} {
                    recover_swap $inst [dict get $changed $name]
                    dict unset changed $name
                    incr returned
                }
            }
        }
        if {$returned == $count} break
    }
    puts "recover: $returned cells stepped back for setup"
    return $changed
}

# Hold must not fall under the lesser of its value before recovery and the margin: a cell that
# slows only helps hold on its own paths, but a register's own hold check or a clock pin's load
# can change. A stepped cell at the end of a failing hold path steps back.
proc recover_hold {swapped floor} {
    set returned 0
    for {set round 0} {$round < 5} {incr round} {
        set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $floor]
        if {![llength $paths]} break
        set count $returned
        foreach path $paths {
            set cells [get_cells -quiet -of_objects [get_property $path endpoint]]
            if {![llength $cells]} continue
            set inst [sta::sta_to_db_inst $cells]
            if {[dict exists $swapped [$inst getName]]} {
                recover_swap $inst [dict get $swapped [$inst getName]]
                dict unset swapped [$inst getName]
                incr returned
            }
        }
        if {$returned == $count} break
    }
    puts "recover: $returned cells stepped back for hold"
}

# counts of logic cells by flavour, fill, decap and taps left out, and the SLVT share
proc recover_census {label} {
    array set count {R 0 L 0 SL 0}
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
        set vt [recover_vt $name]
        if {$vt eq ""} continue
        incr count($vt)
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set total [expr {$count(R) + $count(L) + $count(SL)}]
    puts [format "recover: %s cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%), area %.2f um2" $label $total \
        $count(R) $count(L) $count(SL) [expr {100.0 * $count(SL) / $total}] $area]
}

# setup and hold at each corner, and the standard cells' internal, leakage and total power by the
# timer's own activity
proc recover_figures {label corners} {
    foreach corner $corners {
        set scene [string tolower $corner]
        set setup [get_property [lindex [find_timing_paths -path_delay max -corner $scene -sort_by_slack] 0] slack]
        set hold [get_property [lindex [find_timing_paths -path_delay min -corner $scene -sort_by_slack] 0] slack]
        with_output_to_variable report { report_power -corner $scene -digits 6 }
        set sums {0.0 0.0 0.0}
        foreach line [split $report "\n"] {
            if {[regexp {^(Sequential|Combinational|Clock)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
                set sums [lmap sum $sums value [list $internal $leakage $total] { expr {$sum + $value * 1e3} }]
            }
        }
        puts [format "recover: %s %s setup %+.1f ps, hold %+.1f ps, cells' internal %.3f mW, leakage %.4f mW, total %.3f mW" \
            $label $corner $setup $hold {*}$sums]
    }
}

# The level's recovery: figures, SLVT steps, LVT steps (those just stepped too), hold, figures.
# With the method repair, the timer's own power recovery stands in for the steps.
proc recover_level {stop corners {method swap}} {
    # The power figures here serve to compare before and after: inputs toggle in a tenth of the
    # cycles, and the rest of the activity follows from them.
    set_power_activity -input -activity 0.1 -duty 0.5
    recover_census before
    recover_figures before $corners
    set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set masters {}
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set places [$inst getName] [$inst getLocation]
    }
    if {$method eq "repair"} {
        # the timer's own recovery, held to threshold steps: no resizing, buffering, pin swaps,
        # new logic, which would need new routes
        set kept [lmap name [dict keys $::recover_kept] { sta::find_instance $name }]
        if {[llength $kept]} { set_dont_touch $kept }
        repair_timing -recover_power 100 -setup_margin $stop -skip_size_down -skip_pin_swap -skip_gate_cloning \
            -skip_buffering -skip_buffer_removal -skip_remap
        if {[llength $kept]} { unset_dont_touch $kept }
    } else {
        foreach flavour {SL L} {
            recover_step $flavour $stop
        }
    }
    # Only thresholds may change: anything else would need new routes.
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $name]} { error "recover: new cell $name ($master)" }
        if {[dict get $places $name] ne [$inst getLocation]} { error "recover: $name moved" }
        set old [dict get $masters $name]
        if {$old eq $master} continue
        if {[regsub {_(SL|L|R)$} $old {}] ne [regsub {_(SL|L|R)$} $master {}]} {
            error "recover: $name changed from $old to $master, not only in threshold"
        }
        dict set changed $name $old
    }
    if {[dict size $masters] != [llength [[ord::get_db_block] getInsts]]} { error "recover: cells were removed" }
    set changed [recover_restore $changed $stop]
    recover_hold $changed [expr {min($hold_before, $::hold_margin)}]
    recover_census after
    recover_figures after $corners
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$setup < $stop - 0.05} {
        error "recover: setup slack [format %.1f $setup] ps under the stop of $stop ps"
    }
}
