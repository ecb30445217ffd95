# Power of the routed top and its partitions at the typical corner, with the activity of one
# testbench run: POWER_VCD, TOP_NETLIST, TOP_SPEF, PART_NETLIST, PART_SPEF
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
puts "POWER corner $corner"
foreach library [get_libs $macro_names] {
    puts "POWER sram_view [get_name $library] [get_property $library filename]"
}
puts "POWER begin"
report_power -digits 6
puts "POWER end"

# SRAM enables, writes and clocks over the window as density, duty and origin, then each SRAM's power
set srams [get_cells -hier -filter "is_memory == 1"]
puts "SRAMS begin"
foreach sram $srams {
    set line "SRAM [get_full_name $sram] [get_property $sram ref_name]"
    foreach port {ce_in we_in clk} {
        set pin [get_pins -of_objects $sram -filter "name == $port"]
        append line " $port [get_property $pin activity]"
    }
    puts $line
}
report_power -instances $srams -digits 6
puts "SRAMS end"
