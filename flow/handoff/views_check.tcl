# Read-back of the LEF abstracts and the netlists with physical-only cells: HANDOFF_LEF,
# HANDOFF_PART_LEF, HANDOFF_PHYSICAL_NETLIST, HANDOFF_PART_PHYSICAL_NETLIST

set macro_names {fakeram7_256x256 fakeram_256x64 fakeram7_64x256 fakeram7_128x64}
source flow/common/platform.tcl
read_lef $::env(HANDOFF_PART_LEF)
read_lef $::env(HANDOFF_LEF)

# abstracts
foreach name {meq_top meq_part} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "views: no macro $name" }
    set layers {}
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                dict incr layers [$term getSigType],[[$box getTechLayer] getName]
            }
        }
    }
    set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    puts [format "HANDOFF lef %s size %.3f %.3f pins %d" $name [ord::dbu_to_microns [$master getWidth]] \
        [ord::dbu_to_microns [$master getHeight]] [llength [$master getMTerms]]]
    puts "HANDOFF lef $name obstructions [join $obstructions ,]"
    puts "HANDOFF lef $name shapes [join [lmap {key count} $layers { string cat $key:$count }] { }]"
}

# netlists with physical-only cells
proc count_cells {netlist top} {
    read_verilog $netlist
    link_design $top
    set counts {}
    foreach instance [[ord::get_db_block] getInsts] {
        dict incr counts [expr {[[$instance getMaster] getType] in {CORE_SPACER CORE_WELLTAP} ? "physical" : "logic"}]
    }
    puts "HANDOFF netlist $top [dict get $counts logic] logic [dict get $counts physical] physical"
}
# The top goes first: once the partition's netlist is read, its module would stand in for its LEF.
count_cells $::env(HANDOFF_PHYSICAL_NETLIST) meq_top
count_cells $::env(HANDOFF_PART_PHYSICAL_NETLIST) meq_part
