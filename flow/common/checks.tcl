# Checks that stop a stage

# Every macro is fixed inside the core, on the manufacturing grid, and clear of the others.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set faults {}
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
            lappend faults "$name is not fixed ([$macro getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$macro getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $macro || [$other getName] < $name} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} { error "check_macros: [join $faults {; }]" }
    puts "check_macros: [llength $macros] macros legal"
}

# Every supply pin of every instance is on a supply net, and each net is one piece.
proc check_supplies {nets args} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} { error "check_supplies: [llength $open] supply pins unconnected, such as [lrange $open 0 4]" }
    foreach net $nets {
        check_power_grid -net $net {*}$args
    }
    puts "check_supplies: every supply pin connected"
}

# Every endpoint is timed and every register clocked, under the constraints as read. Spare cells
# (spare_*) are passed by, because their clocks are tied off until a metal-only change takes them.
proc check_constraints {report} {
    check_setup -verbose > $report
    set faults [constraint_faults $report]
    if {[llength $faults]} { error "check_constraints: see $report\n[join [lrange $faults 0 9] \n]" }
    puts "check_constraints: no unconstrained endpoint, unclocked register or loop"
}

# Lines of a check_setup report that name a fault: each warning with the pins it lists but those of
# spare cells, and none where only spare cells' pins were listed.
proc constraint_faults {report} {
    set file [open $report]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set faults {}
    set heading {}
    set items {}
    foreach line [concat $lines [list "end"]] {
        if {[regexp {^\s} $line] || [regexp {^[^\s]+/[^\s]+$} $line]} {
            if {![string match spare_* [string trim $line]]} { lappend items $line }
            continue
        }
        if {$heading ne "" && ([llength $items] || ![regexp {^Warning: There (is|are) \d+ .* pins?\.$} $heading])} {
            lappend faults $heading {*}$items
        }
        set heading $line
        set items {}
    }
    return $faults
}
