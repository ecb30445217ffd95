# Top supply grid: rails and straps up to M7, a mesh under the bumps on M8 and M9

source flow/top/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
set_thread_count $threads

read_lef $part_lef
read_db $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps stand on a 50 um pitch centred on the die, VDD where column plus row is even. Each net has
# an M9 strap every 6.25 um, VDD 1.5625 um west and VSS 1.5625 um east of every bump column, and
# the rows alike on M8, so each bump's pad lands on three straps of its own net whichever net it
# carries. The straps are 2 um wide, the layers' widest: with 1.6 um straps every 12.5 um the
# mesh itself took most of the drop, and the VSS drop at the south-west corner, 50 um from the
# nearest VSS bumps, was 2.1% against 1.8%. Stripe offsets count to the strap's centre from the
# core's corner.
set strap_pitch [expr {$bump_pitch / 8}]
set bump_columns [expr {int($die_width / $bump_pitch + 0.5)}]
set bump_rows [expr {int($die_height / $bump_pitch + 0.5)}]
set bump_x0 [expr {$die_width / 2 - $bump_pitch * ($bump_columns - 1) / 2}]
set bump_y0 [expr {$die_height / 2 - $bump_pitch * ($bump_rows - 1) / 2}]
set mesh_width 2.0
set mesh_spacing [expr {$strap_pitch / 2 - $mesh_width}]
set m9_offset [expr {fmod($bump_x0 - $strap_pitch / 4 - $core_x + $strap_pitch, $strap_pitch)}]
set m8_offset [expr {fmod($bump_y0 - $strap_pitch / 4 - $core_y + $strap_pitch, $strap_pitch)}]

# standard cells, SRAM pins and partition pins
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
# M7 alternates every 2.7 um: at twice that the partitions' M6 pins and the V6 cuts into them
# took most of the drop, 1.82% at the partitions of column 1 against 1.8%.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0 \
    -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $strap_pitch \
    -offset $m8_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $strap_pitch \
    -offset $m9_offset -starts_with POWER -extend_to_boundary

# V6 and V8 need a wider cut pitch than the default arrays give
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAM stripes on M4 take the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_names \
    -orient {R0 R180 MX MY} -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

# partition supply pins on M6 take the M7 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master \
    -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen
check_supplies {VDD VSS} -floorplanning

# Feed points for the drop analysis: each bump's pad ($bump_pad um square) touches the M9 straps of
# its net that run under it, so every such strap gets a point each micron along the pad.
# The lines go into the sign-off configuration's [power] table.
proc strap_centres {net_name layer_name} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    lsort -real -unique $centres
}

set sources {VDD {} VSS {}}
set half_pad [expr {$bump_pad / 2}]
for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set bump_x [expr {$bump_x0 + $column * $bump_pitch}]
        set bump_y [expr {$bump_y0 + $row * $bump_pitch}]
        set straps [lmap x [strap_centres $net M9] { expr {abs($x - $bump_x) < $half_pad ? $x : [continue]} }]
        if {![llength $straps]} {
            error "grid: no $net strap on M9 under the bump at $bump_x $bump_y"
        }
        foreach x $straps {
            for {set y [expr {$bump_y - $half_pad}]} {$y <= $bump_y + $half_pad + 1e-6} {set y [expr {$y + 1.0}]} {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $x $y]
            }
        }
    }
}
set file [open $build_dir/power_sources.toml w]
puts $file "# written by flow/top/2_grid.tcl: $bump_columns x $bump_rows bumps at $bump_pitch um, pads of $bump_pad um"
dict for {net points} $sources {
    puts $file "sources.$net = \[[join $points {, }]\]"
}
close $file

write_db $build_dir/2_2_grid.odb
write_def $build_dir/2_2_grid.def
