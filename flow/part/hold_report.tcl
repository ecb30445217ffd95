# Hold buffers of the partition by the paths they serve, and the chain links that cross between
# clock gates, on a stage's database (HOLD_STAGE)

set stage $::env(HOLD_STAGE)
source flow/part/settings.tcl
source flow/common/platform.tcl
read_db build/part/$stage.odb
set block [ord::get_db_block]

proc is_hold_buffer {inst} { regexp {^hold\d+$} [$inst getName] }

proc driver_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# the clock gate, or the clock port, that heads a register's branch of the tree
proc clock_head {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [driver_of_net $net]
        if {$driver eq ""} { return [$net getName] }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
}

# the register or port that launches a scan input's data, through buffers and inverters
proc scan_source {inst} {
    set net [[$inst findITerm SI] getNet]
    while {1} {
        set driver [driver_of_net $net]
        if {$driver eq ""} { return "" }
        if {[[$driver getMaster] isSequential]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
}

# ends behind each hold buffer
set counts {shift 0 functional 0 both 0}
set hold_total 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr hold_total
    set queue [list [[$inst findITerm Y] getNet]]
    set shift 0
    set functional 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_hold_buffer $load]} {
                lappend queue [[$load findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                incr shift
            } else {
                incr functional
            }
        }
        if {[llength [$net getBTerms]]} { incr functional }
    }
    if {$shift && $functional} {
        dict incr counts both
    } elseif {$shift} {
        dict incr counts shift
    } else {
        dict incr counts functional
    }
}

# chain links whose two flops hang on different clock gates
set links 0
set crossing 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set source [scan_source $inst]
    if {$source eq ""} continue
    incr links
    if {[clock_head $source] ne [clock_head $inst]} { incr crossing }
}

puts "hold_report: $stage, $hold_total hold buffers"
puts [format "%-40s %8d" "on shift paths only (SI)" [dict get $counts shift]]
puts [format "%-40s %8d" "on functional paths only" [dict get $counts functional]]
puts [format "%-40s %8d" "on both" [dict get $counts both]]
puts [format "%-40s %8d of %d" "chain links across clock gates" $crossing $links]
