# Power of every standard cell, and of each flop's clock pin, with the activity of one testbench run:
# POWER_VCD, TOP_NETLIST, TOP_SPEF, PART_NETLIST, PART_SPEF
set corner TT
set macro_names {fakeram7_256x256 fakeram_256x64 fakeram7_64x256 fakeram7_128x64}
source flow/common/platform.tcl

read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier meq_top
read_spef $::env(TOP_SPEF)
foreach instance {u_part0 u_part1 u_part2 u_part3} {
    read_spef -path $instance $::env(PART_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/meq_top_func.sdc
set_propagated_clock [all_clocks]

read_vcd -scope meq_tb/dut -nets $::env(POWER_VCD)
report_activity_annotation
set scene [sta::cmd_scene]

# every leaf cell: internal, switching and leakage power in W
set cells [get_cells -hier -filter "is_hierarchical == 0 && is_memory == 0"]
set flops {}
puts "CELLS begin"
foreach cell $cells {
    lassign [sta::instance_power $cell $scene] internal switching leakage
    set master [get_property $cell ref_name]
    puts "CELL [get_full_name $cell] $master $internal $switching $leakage"
    if {[regexp {^(DFF|SDF)} $master]} { lappend flops $cell }
}
puts "CELLS end"

# The clock pin's share of a flop's internal power is the drop when that pin alone is given no
# activity. The flop's other arcs keep their dumped activity. The clocks are deleted first, because
# the timer gives a pin of an ungated clock the clock's activity whatever is set on it. Every pin
# then takes the dump's activity, which for those pins is the same two edges a cycle.
delete_clock [all_clocks]
set clock_pins {}
foreach flop $flops {
    set pin [get_pins -of_objects $flop -filter "name == CLK"]
    lappend clock_pins $pin
    set density($pin) [lindex [get_property $pin activity] 0]
    set before($pin) [lindex [sta::instance_power $flop $scene] 0]
}
set_power_activity -pins $clock_pins -activity 0 -duty 0.5
puts "CLOCK_PINS begin"
foreach flop $flops pin $clock_pins {
    set after [lindex [sta::instance_power $flop $scene] 0]
    puts "CLOCK_PIN [get_full_name $flop] [expr {$before($pin) - $after}] $density($pin)"
}
puts "CLOCK_PINS end"
