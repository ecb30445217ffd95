# Top placement: root clock gates at the partitions' clock pins, then timing-driven placement at the
# slow corner

source flow/top/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/clocks.tcl
set_thread_count $threads
set report_dir $build_dir/reports
file mkdir $report_dir

read_lef $part_lef
if {[file exists $part_lib]} {
    read_liberty $part_lib
} else {
    puts "place: no timing view of $partition_master yet, paths into the partitions are not timed"
}
read_db $build_dir/2_2_grid.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# reset bypass
# Its two AND-OR gates stay as synthesis kept them, so that rst_n reaches the core reset only
# through the synchronizer while test_mode is low.
set_dont_touch [get_cells u_reset_sync.u_*_bypass]

proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    error "place: nothing drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc overlaps_placed {x_min y_min x_max y_max} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x_max && $x_min < [$box xMax] && [$box yMin] < $y_max && $y_min < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Fix a cell in the row nearest to y that holds it, at the first free site east of x.
proc place_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $row $distance] }
    }
    if {$best eq ""} { error "place: no row for [$inst getName] near $x $y" }
    set row [lindex $best 0]
    set box [$row getBBox]
    set site [$row getSpacing]
    set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
    while {[overlaps_placed $x [$box yMin] [expr {$x + $width}] [$box yMax]]} {
        incr x $site
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    return [expr {$x + $width}]
}

# root clock gates
# Each partition's gate stands in the spine beside its clock pin, and the flop that retimes the
# gate's enable beside the gate.
proc by_name {a b} {
    string compare [$a getName] [$b getName]
}

set partitions [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $partition_master ? $inst : [continue]} }]
foreach part [lsort -command by_name $partitions] {
    set clock_pin [$part findITerm clk]
    set gate [driver_of $clock_pin]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error "place: [$part getName]/clk is driven by [[$gate getMaster] getName], not a clock gate"
    }
    set pin_box [$clock_pin getBBox]
    set part_box [$part getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$part_box yMin] < [$part_box yMax] - [$pin_box yMax]} {
        set pin_y [$part_box yMin]
    } else {
        set pin_y [$part_box yMax]
    }
    set next_x [place_near $gate $pin_x $pin_y]
    # the enable may pass an inverter on its way from the flop
    set retime [driver_of [$gate findITerm ENA]]
    if {![[$retime getMaster] isSequential] && [llength [lmap iterm [$retime getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] == 1} {
        set next_x [place_near $retime $next_x $pin_y]
        set retime [driver_of [lindex [lmap iterm [$retime getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]]
    }
    if {[[$retime getMaster] isSequential]} {
        place_near $retime $next_x $pin_y
    }
    puts "place: [$gate getName] at [$part getName]/clk, enable from [$retime getName]"
}

# placement regions
# The east merge registers keep to the east channel beside their pins, and the register block to
# the strip north of the SRAM stacks. Other cells may share these areas. The job queue's entries
# stay out of the strip: their gates sit by the dispatcher in the channel between the stacks, and
# with the entries in the strip their nets crowded the strip's south edge. The west input registers
# go where placement puts them: their budget leaves 0.6 ns from the pins, and held in the west
# strip they were the tree's last sinks, some 50 to 100 ps after the mean arrival that the west
# budgets count from, which broke the port skew limit and took thousands of hold buffers.
proc macro_extent {master_name} {
    set extent {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set box [$inst getBBox]
        if {$extent eq ""} {
            set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign $extent x_min y_min x_max y_max
        set extent [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
            [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
    }
    return $extent
}

proc add_region {name pattern x_min y_min x_max y_max {left_out {}}} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x_min $y_min $x_max $y_max
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && ($left_out eq "" || ![string match $left_out [$inst getName]])} {
            $group addInst $inst
            incr count
        }
    }
    puts "place: region $name holds $count cells"
}

set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]
lassign [macro_extent $estimate_master] stack_west stack_south stack_east stack_north
lassign [macro_extent $partition_master] part_west part_south part_east part_north
add_region east_channel $east_region [expr {$part_east + $halo}] [$core yMin] [$core xMax] [$core yMax]
# The register strip starts north of the lower stack and may run along the taller one.
set column_tops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $estimate_master} continue
    set box [$inst getBBox]
    dict set column_tops [$box xMin] [expr {max([$box yMax], [expr {[dict exists $column_tops [$box xMin]] ? [dict get $column_tops [$box xMin]] : 0}])}]
}
set strip_south [tcl::mathfunc::min {*}[dict values $column_tops]]
add_region north_strip $north_region [$core xMin] [expr {$strip_south + $halo}] $stack_east [$core yMax] $north_left_out

# pin mouths
# The partitions' inputs enter their inner edges from the spine and their results leave the outer
# edges on M5, and logic that the placer spreads in front of them crowds those gcells: global
# route overflowed below u_part2 and, with the interpolator drawn into it, all along the spine
# under partition column 1. Soft blockages keep global placement out of the spine under both
# partition columns and out of a band a few microns deep along the outer edges. The spine head
# and the gap between the columns stay open for the spine registers, and taps and legalized
# cells may still stand in the blockages.
set mouth [ord::microns_to_dbu $pin_mouth_depth]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    if {[$box yMin] == $part_south} {
        set bands [list [list [expr {$part_south - $mouth}] $part_south] [list [$box yMax] [expr {[$box yMax] + [ord::microns_to_dbu $channel]}]]]
    } else {
        set bands [list [list $part_north [expr {$part_north + $mouth}]]]
    }
    foreach band $bands {
        lassign $band y_min y_max
        set blockage [odb::dbBlockage_create $block [$box xMin] $y_min [$box xMax] $y_max]
        $blockage setSoft
    }
}

# first placement, for the chain order alone
global_placement -density $place_density -skip_io

# scan chains
# A chain never mixes clocks: each scan flop is traced back through clock gates and buffers to
# its clock port, the core clock's flops go into chains 16 to 18 and the fabric clock's into 19.
proc clock_port {inst} {
    set port [clock_port_of $inst]
    if {$port eq ""} { error "place: no clock port reaches [$inst getName]/CLK" }
    return $port
}

set flops_by_clock {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend flops_by_clock [clock_port $inst] $inst
    }
}
# Within a chain the flops of one clock gate follow each other. Stitched by location alone, the
# chains crossed between gated branches at every few flops, and hold repair put 733 buffers on
# scan paths whose capture clock came later than the launch.
proc clock_group {inst} { [[$inst findITerm CLK] getNet] getName }
foreach {clock chains} $scan_clock_chains {
    scan_stitch [lmap chain $chains { string cat scan_in\[$chain\] }] \
        [lmap chain $chains { string cat scan_out\[$chain\] }] [dict get $flops_by_clock $clock] *first_stage* clock_group
}

# timing-driven placement
global_placement -timing_driven -incremental -density $place_density
# Under case analysis scan_en and test_mode would get no port buffer and no slew repair, and
# test_mode reaches the reset bypass across the die. Both are held again for timing.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports

# port buffers at their pins
# buffer_ports leaves each port's buffer beside the logic on its other side, up to 88 um from its
# pin, and repair rebuffered some of those nets, so that the SoC's driver saw the whole wire as the
# pin's load: 13.6 fF at ahb_hwdata[20], which a Liberty model can only give as a lump, over 5 ps
# from the routed wire at the driver. Each input's first buffer and each output's last one now
# stand at their pin, kept from repair, so that a port sees one buffer and a short stub whatever
# the placement behind it does.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { return "" }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { return "" }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    set direction [$bterm getIoType]
    if {($direction eq "INPUT" && ![$iterm isInputSignal]) || ($direction eq "OUTPUT" && ![$iterm isOutputSignal])} { return "" }
    return $inst
}

set pin_buffers {INPUT {} OUTPUT {}}
foreach bterm [$block getBTerms] {
    set direction [$bterm getIoType]
    if {$direction ni {INPUT OUTPUT}} continue
    set buffer [port_buffer $bterm]
    if {$buffer eq ""} continue
    set pin [$bterm getBBox]
    set master [$buffer getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
    dict lappend pin_buffers $direction $buffer
    # Legalization keeps a cell out of any region that its group does not own.
    foreach group [$block getGroups] {
        foreach box [[$group getRegion] getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $buffer
            }
        }
    }
}
dict for {direction buffers} $pin_buffers {
    if {[llength $buffers] == 0} { error "place: buffer_ports left no [string tolower $direction] buffer" }
}
puts "place: [llength [dict get $pin_buffers INPUT]] input and [llength [dict get $pin_buffers OUTPUT]] output buffers at their pins"

estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose
check_macros
check_supplies {VDD VSS}
check_constraints $report_dir/3_place_unconstrained.txt

# timing at the slow corner, with the constraints' OCV derates
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/3_place_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/3_place_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
