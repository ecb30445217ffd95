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

# Spare cells that a metal-only change has taken, from the list that ECO_USED_SPARES names (none
# when it is unset or empty), as a dict of instance to master and role. Each line gives the
# instance, its master, its cluster and its role, and # starts a comment. The list names the top's
# spares, so it must not reach a partition stage, whose spares carry the same names.
proc used_spares {} {
    if {![info exists ::env(ECO_USED_SPARES)] || $::env(ECO_USED_SPARES) eq ""} { return {} }
    set path $::env(ECO_USED_SPARES)
    if {[catch {open $path} file]} { error "used_spares: no list $path" }
    set lines [split [read $file] "\n"]
    close $file
    set used {}
    set number 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> instance master cluster role]
            || ![regexp {^spare_(\d+)_\w+$} $instance -> name_cluster] || ![string is digit -strict $cluster]
            || [scan $cluster %d] != [scan $name_cluster %d]} {
            error "used_spares: $path line $number is not a spare's instance, master, cluster and role: $line"
        }
        if {[dict exists $used $instance]} { error "used_spares: $path line $number lists $instance again" }
        dict set used $instance [list $master $role]
    }
    if {![dict size $used]} { error "used_spares: $path names no spare cell" }
    return $used
}

# A pin or instance of a spare cell that is not on the used list
proc unused_spare {name used} {
    expr {[string match spare_* $name] && ![dict exists $used [lindex [split $name /] 0]]}
}

# Every spare on the used list is in the open block with the listed master.
proc check_used_spares {used} {
    if {![dict size $used]} return
    set block [ord::get_db_block]
    dict for {instance entry} $used {
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} { error "used_spares: $instance is not in [$block getName]" }
        set master [[$inst getMaster] getName]
        if {$master ne [lindex $entry 0]} { error "used_spares: $instance is $master, the list gives [lindex $entry 0]" }
    }
}

# Every endpoint is timed and every register clocked, under the constraints as read. Spare cells
# (spare_*) are passed by, because their clocks are tied off until a metal-only change takes them,
# but for those that it has taken.
proc check_constraints {report} {
    check_used_spares [used_spares]
    check_setup -verbose > $report
    set faults [constraint_faults $report]
    if {[llength $faults]} { error "check_constraints: see $report\n[join [lrange $faults 0 9] \n]" }
    puts "check_constraints: no unconstrained endpoint, unclocked register or loop"
}

# Lines of a check_setup report that name a fault: each warning with the pins it lists but those of
# unused spare cells, and none where only such pins were listed.
proc constraint_faults {report} {
    set used [used_spares]
    set file [open $report]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set faults {}
    set heading {}
    set items {}
    foreach line [concat $lines [list "end"]] {
        if {[regexp {^\s} $line] || [regexp {^[^\s]+/[^\s]+$} $line]} {
            if {![unused_spare [string trim $line] $used]} { lappend items $line }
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
