# Top floorplan: outline from the data flow, partitions, SRAMs, pins, rows and taps

source flow/top/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
set_thread_count $threads

read_lef $part_lef
if {[file exists $part_lib]} {
    read_liberty $part_lib
} else {
    puts "floorplan: no timing view of $partition_master yet, paths into the partitions are not timed"
}
read_verilog $netlist
link_design meq_top
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

proc by_name {a b} {
    string compare [$a getName] [$b getName]
}

proc instances_of {master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: expected $count of $master_name, found [llength $found]"
    }
    lsort -command by_name $found
}

lassign [master_size $partition_master] part_width part_height
lassign [master_size $estimate_master] ram_width ram_height
lassign [master_size $noise_master] noise_width noise_height

# outline
# Partition columns step on 0.576 um, the common pitch of M3, M5 and M7, so that the partitions'
# edge pins stay on the top's tracks. Rounding down keeps each channel at 12 um or less.
set ram_west_x $west_strip
set ram_east_x [expr {$ram_west_x + $ram_width + $logic_column}]
set column1_x [snap_down [expr {$ram_east_x + $ram_width + $channel}] $partition_step]
set column2_x [snap_down [expr {$column1_x + $part_width + $channel}] $partition_step]
set die_width [snap_down [expr {$column2_x + $part_width + $channel}] 0.054]
set row_south_y $channel
set row_north_y [expr {$row_south_y + $part_height + $channel}]
set die_height [snap_down [expr {$row_north_y + $part_height + $channel}] 0.27]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Move a placed macro up or east by less than a track pitch, so that its first signal pin lies on a
# track of its layer. Off-track pins cost the router access points.
proc align_pins_to_tracks {inst} {
    set block [ord::get_db_block]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    set grid [$block findTrackGrid $layer]
    $inst setPlacementStatus PLACED
    lassign [$inst getOrigin] x y
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridX] first second
        set x [expr {$x + ($first - ([$box xMin] + [$box xMax]) / 2) % ($second - $first)}]
    } else {
        lassign [$grid getGridY] first second
        set y [expr {$y + ($first - ([$box yMin] + [$box yMax]) / 2) % ($second - $first)}]
    }
    $inst setOrigin $x $y
    $inst setPlacementStatus FIRM
}

proc place_and_align {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    align_pins_to_tracks $inst
}

# partitions
# The south row is mirrored, so that both rows face the spine with their inputs. The partitions'
# pins lie on their own tracks, which the column step keeps on the top's.
set column_x [list $column1_x $column2_x]
set row_y [dict create south $row_south_y north $row_north_y]
foreach part [instances_of $partition_master 4] {
    lassign [dict get $partition_places [$part getName]] column row orientation
    set location [list [lindex $column_x [expr {$column - 1}]] [dict get $row_y $row]]
    place_macro -macro_name [$part getName] -location $location -orientation $orientation -exact
    $part setPlacementStatus FIRM
}

# noise SRAM
# It stands upright at the south end of SRAM column W with its pins east, like the west stack's.
# On its side its M4 pins would face north, where the router finds no access to them.
set noise_ram [instances_of $noise_master 1]
place_and_align $noise_ram $ram_west_x $core_margin $noise_orientation

# estimate SRAMs: the west stack turns its pins east and stands on the noise SRAM, the east stack
# keeps its pins west and starts at the core's south edge, so that the register strip north of it
# leaves the wires to the partitions room. Abutted, the upper SRAM's lowest pin stood too near
# the lower one's obstruction for the M4 spacing, so the two SRAMs of a stack stand apart.
lassign [instances_of $estimate_master 4] ram0 ram1 ram2 ram3
set stack_y [expr {[ord::dbu_to_microns [[$noise_ram getBBox] yMax]] + $noise_gap}]
place_and_align $ram0 $ram_west_x $stack_y [dict get $estimate_orientation west]
place_and_align $ram1 $ram_west_x [expr {[ord::dbu_to_microns [[$ram0 getBBox] yMax]] + $stack_gap}] [dict get $estimate_orientation west]
place_and_align $ram2 $ram_east_x $core_margin [dict get $estimate_orientation east]
place_and_align $ram3 $ram_east_x [expr {[ord::dbu_to_microns [[$ram2 getBBox] yMax]] + $stack_gap}] [dict get $estimate_orientation east]
check_macros

# pins
# The clock enters on the west edge at the height of the spine, the reset beside it. The north
# bus stays above the west block's register strip, and scan below the spine head. Every pin stands
# where release 1.1's abstract has it, since the SoC routes to those places: the pin placer's
# result follows the netlist, so a new synthesis would move them.
source flow/top/pins.tcl

# rows, taps and end caps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops, stitched after the first placement
scan_swap scan_en

write_db $build_dir/2_1_floorplan.odb
write_def $build_dir/2_1_floorplan.def
