# Timing behind the clock tree, for the stages from the tree on

# Constraints again with the tree built, so that port budgets count from the mean clock arrival.
# Both modes hold scan_en and test_mode by case analysis, so repair in one mode would not see what
# sign-off times in the other: the chains in shift, and there the reset bypass, which takes rst_n
# straight to the core reset within its 1 ns bound. The stages free both, so that those paths are
# timed beside the functional ones. The two pins are static in either mode: they get the shift
# clock's period as a bound and no hold check, like the other quasi-static inputs.
proc read_top_constraints {sdc_file} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set test_pins [get_ports {scan_en test_mode}]
    unset_case_analysis $test_pins
    set reference [at_mean_arrival clk]
    set_input_delay {*}$reference 0 $test_pins
    set_max_delay 10000 -ignore_clock_latency -from $test_pins
    set_false_path -hold -from $test_pins

    # West inputs' hold budget, taken early
    # Timed flat with the partitions' registers, the mean arrival of clk lies 8 to 10 ps before
    # that of the top's own registers (FF, SS), and a west input's hold slack drops by as much.
    # Repair here sees the inputs' minimum delay that much earlier, so that flat timing keeps the
    # hold margin of the top's sign-off.
    set west_inputs [get_ports -filter "direction == input" west_*]
    set_input_delay {*}$reference -min -$::west_hold_offset $west_inputs
}

# As check_constraints, but input ports that drive nothing are passed by: once the budgets have a
# reference pin the timer lists them as unconstrained endpoints, and there is no path to time.
# Spare flops are passed by too, because their clocks are tied off until a metal-only change takes
# them, but for those that it has taken (used_spares).
proc check_top_constraints {report} {
    set used [used_spares]
    check_used_spares $used
    check_setup -verbose > $report
    set faults {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        set name [string trim $line]
        if {$name eq "" || [unused_spare $name $used] || [regexp {^Warning: There (is|are) \d+ (unconstrained endpoint|unclocked register/latch pin)|^\[WARNING STA-9764\]} $name]} continue
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input"
            && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} continue
        lappend faults $name
    }
    close $file
    if {[llength $faults]} { error "check_top_constraints: see $report\n[join [lrange $faults 0 9] \n]" }
    puts "check_top_constraints: no unconstrained endpoint, unclocked register or loop but unused inputs"
}
