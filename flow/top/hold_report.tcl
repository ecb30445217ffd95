# Hold buffers of the top by endpoint group and cause, on a stage's database (HOLD_STAGE) with the
# estimates that its repair used: each hold buffer is charged to the endpoint it serves, then all
# are taken out in the session and the hold misses that are left are classed. The routed stage is
# classed on global routes made again without the buffers, priced as extraction will price them.

set input_stage $::env(HOLD_STAGE)
set stage $input_stage
source flow/top/session.tcl
read_top_constraints $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_as_extracted $platform_dir/rcx_patterns.rules
set estimate [expr {$stage eq "4_cts" ? "placement" : "global_routing"}]
set block [ord::get_db_block]

proc plain {name} { string map {\\ {}} $name }

proc endpoint_group {start end} {
    if {[regexp {^u_part\d/} $end]} { return spine_to_partitions }
    if {[regexp {^u_part\d/} $start]} { return partitions_to_east_merge }
    if {[regexp {/SI$} $end]} { return scan }
    if {[get_ports -quiet $start] ne ""} { return west_inputs }
    if {[regexp {u_ram/} $end]} { return sram_inputs }
    return top_registers
}

# endpoints behind each hold buffer
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} { lappend hold_buffers $inst }
}
set buffer_ends {}
foreach inst $hold_buffers {
    set queue [list [[$inst findITerm Y] getNet]]
    set ends {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^hold\d+$} [$load getName]]} {
                lappend queue [[$load findITerm Y] getNet]
                continue
            }
            lappend ends [plain "[$load getName]/[[$iterm getMTerm] getName]"]
        }
        foreach bterm [$net getBTerms] { lappend ends [$bterm getName] }
    }
    dict set buffer_ends [$inst getName] $ends
}

# misses without them
# A hold buffer between a pin's buffer and a west input's delay cell would not come out while both
# are kept from repair, so the session frees them; nothing of it is written back.
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 0 }
    if {[regexp {^west_delay} [$inst getName]]} { $inst setDoNotTouch 0 }
}
if {[llength $hold_buffers]} {
    remove_buffers {*}[lmap inst $hold_buffers { $inst getName }]
}
if {$estimate eq "global_routing"} {
    global_route -allow_congestion
}
estimate_parasitics -$estimate
set end_class {}
set miss_count {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    set end [plain [get_full_name [$path_end pin]]]
    set start [plain [get_full_name [get_property $path_end startpoint]]]
    set slack [expr {[$path_end slack] * 1e12}]
    # capture clock later than launch clock, in ps
    set offset [expr {-[$path_end clk_skew] * 1e12}]
    set group [endpoint_group $start $end]
    if {[get_ports -quiet $start] ne ""} {
        set cause port_budget
    } elseif {[get_property $path_end startpoint_clock] ne [get_property $path_end endpoint_clock]} {
        set cause crossing
    } elseif {$offset > 0 && $slack + $offset >= $hold_margin} {
        set cause clock_offset
    } else {
        set cause short_path
    }
    dict set end_class $end "$group $cause"
    dict incr miss_count "$group $cause"
}

# each buffer takes the class of the first endpoint it serves that misses without the buffers
set buffer_count {}
dict for {name ends} $buffer_ends {
    set class "met_without_them -"
    foreach end $ends {
        if {[dict exists $end_class $end]} {
            set class [dict get $end_class $end]
            break
        }
    }
    dict incr buffer_count $class
}

# every group has a row, causes as found
set groups {west_inputs sram_inputs top_registers scan spine_to_partitions partitions_to_east_merge}
set classes [lsort -unique [concat [dict keys $miss_count] [dict keys $buffer_count]]]
foreach group $groups {
    if {[lsearch -index 0 $classes $group] < 0} { lappend classes [list $group -] }
}
set delay_count [llength [lmap inst [$block getInsts] { expr {[regexp {^west_delay} [$inst getName]] ? $inst : [continue]} }]]
set total [llength $hold_buffers]

puts "hold_report: $stage, $total hold buffers, [dict size $end_class] endpoints under $hold_margin ps without them"
puts [format "%-26s %-14s %9s %8s %10s" group cause endpoints buffers "of target"]
foreach class [lsort -index 0 $classes] {
    lassign $class group cause
    set misses [expr {[dict exists $miss_count $class] ? [dict get $miss_count $class] : 0}]
    set buffers [expr {[dict exists $buffer_count $class] ? [dict get $buffer_count $class] : 0}]
    puts [format "%-26s %-14s %9d %8d %9.1f%%" $group $cause $misses $buffers [expr {100.0 * $buffers / $hold_buffer_target}]]
}
puts [format "%-26s %-14s %9d %8d %9.1f%%" total - [dict size $end_class] $total [expr {100.0 * $total / $hold_buffer_target}]]
puts "hold_report: target at most $hold_buffer_target hold buffers after routing, every class counted: [expr {$total <= $hold_buffer_target ? "within it by [expr {$hold_buffer_target - $total}]" : "over it by [expr {$total - $hold_buffer_target}]"}]"
puts "hold_report: $delay_count west input delay cells besides, one a west input at most, not hold buffers"
