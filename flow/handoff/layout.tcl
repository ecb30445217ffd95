# Routed netlists of one level, with and without the physical-only cells, and at the top its LEF
# abstract: HANDOFF_LAYOUT, HANDOFF_NETLIST, HANDOFF_PHYSICAL_NETLIST and, at the top, HANDOFF_LEF

read_db $::env(HANDOFF_LAYOUT)
set block [ord::get_db_block]

# netlists
# Fill, decap and tap cells have no timing view, so the timing netlist leaves them out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog $::env(HANDOFF_PHYSICAL_NETLIST)
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
puts "netlist: [llength [$block getInsts]] instances, [llength $physical_only] physical-only masters left out of $::env(HANDOFF_NETLIST)"

if {![info exists ::env(HANDOFF_LEF)]} return

# supply pins
# The M8 and M9 straps become pin shapes of VDD and VSS and leave the special wiring, together
# with the V8 and V9 cuts, so that the abstract blocks M1 to M7 whole but lists the mesh as pins.
# Only this session's copy of the layout changes.
set tech [ord::get_db_tech]
set mesh_layers {M8 M9}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getTopLayer] getName] in $mesh_layers} { odb::dbSBox_destroy $box }
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getName] ni $mesh_layers} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
            odb::dbSBox_destroy $box
            incr straps
        }
    }
    puts "abstract: $net_name has $straps strap shapes on $mesh_layers"
}

# bump pads
# The package's bumps stand on a grid of bump_pitch centred on the die, VDD where column plus row
# is even, as the grid stage drew the mesh under them. The layout itself ends at M9, so the pads
# are pin shapes on the Pad layer of the abstract only.
source flow/top/settings.tcl
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set bump_columns [expr {int($die_width / $bump_pitch + 0.5)}]
set bump_rows [expr {int($die_height / $bump_pitch + 0.5)}]
set bump_x0 [expr {$die_width / 2 - $bump_pitch * ($bump_columns - 1) / 2}]
set bump_y0 [expr {$die_height / 2 - $bump_pitch * ($bump_rows - 1) / 2}]
set pad_layer [$tech findLayer Pad]
set half_pad [ord::microns_to_dbu [expr {$bump_pad / 2}]]
for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [ord::microns_to_dbu [expr {$bump_x0 + $column * $bump_pitch}]]
        set y [ord::microns_to_dbu [expr {$bump_y0 + $row * $bump_pitch}]]
        set pin [odb::dbBPin_create [$block findBTerm $net_name]]
        odb::dbBox_create $pin $pad_layer [expr {$x - $half_pad}] [expr {$y - $half_pad}] \
            [expr {$x + $half_pad}] [expr {$y + $half_pad}]
        $pin setPlacementStatus FIRM
    }
}
puts "abstract: [expr {$bump_columns * $bump_rows}] bump pads of $bump_pad um at $bump_pitch um"

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
