# Flat timing of the routed top with its partitions' routed netlists and parasitics, one corner a
# session: CHECK_CORNER, TOP_NETLIST, TOP_SPEF, PART_NETLIST, PART_SPEF
set corner $::env(CHECK_CORNER)
set macro_names {fakeram7_256x256 fakeram_256x64 fakeram7_64x256 fakeram7_128x64}
source flow/common/platform.tcl

read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier meq_top

# parasitics first: a load set before them is timed wrongly
read_spef $::env(TOP_SPEF)
foreach instance {u_part0 u_part1 u_part2 u_part3} {
    read_spef -path $instance $::env(PART_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/meq_top_func.sdc
set_propagated_clock [all_clocks]

foreach side {max min} {
    report_worst_slack -$side -digits 2
    report_tns -$side -digits 2
}

# Port budgets count from the mean clock arrival, which here takes the partitions' registers too,
# so paths from flop to flop are reported apart.
foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -from [all_registers -clock_pins] -to [all_registers -data_pins]] 0]
    puts "registers slack $side [format %.2f [get_property $path slack]]"
}
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# insertion delay over the registers of both levels, without the derates for variation
unset_timing_derate
report_clock_latency -digits 2
puts "FLAT $corner end"
