# Spare cells for metal-only changes

# One cluster: the scan flop that the flow uses, inverters, buffers and the simple gates. The kit
# has no MUX2, so AO22 stands in with a spare inverter on the select. XOR2 is the LVT cell because
# the kit's FF view of the RVT XOR2 lacks timing groups that its SS view has.
set spare_cluster {
    sdfh0 SDFHx1_ASAP7_75t_R
    sdfh1 SDFHx1_ASAP7_75t_R
    inv0 INVx2_ASAP7_75t_R
    inv1 INVx2_ASAP7_75t_R
    buf0 BUFx2_ASAP7_75t_R
    buf1 BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_R

proc spare_boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Place a cluster of spares in each square of a grid of pitch_um over the core: at the point nearest
# to the square's centre where the cluster stands on three rows and clear of every macro with its
# keep-out (halo_um) and of every placement blockage. Squares with no such point get none. Every
# input is tied low by the cluster's own tie cell and every output stays open. The flops are left
# free of dont_touch, since the tree builder stops on a dont_touch register. The caller legalizes
# with detailed_placement.
proc place_spare_cells {pitch_um halo_um} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set pitch [ord::microns_to_dbu $pitch_um]
    set halo [ord::microns_to_dbu $halo_um]

    set masters {}
    foreach {cell name} $::spare_cluster {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spares: no cell $name" }
        dict set masters $cell $master
    }
    set tie_master [$db findMaster $::spare_tie]

    # a cluster stands in three rows, about a third of its cells in each
    set row_spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] $row]
        set row_height [expr {[$box yMax] - [$box yMin]}]
    }
    set cluster_width 0
    dict for {cell master} $masters { incr cluster_width [$master getWidth] }
    set cluster_width [expr {$cluster_width / 3 + [$tie_master getWidth]}]
    set cluster_height [expr {3 * $row_height}]

    set obstacles {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # candidate offsets from a square's centre, nearest first, on a tenth of the pitch
    set step [expr {$pitch / 10}]
    set offsets {}
    for {set dx -4} {$dx <= 4} {incr dx} {
        for {set dy -4} {$dy <= 4} {incr dy} {
            lappend offsets [list [expr {$dx * $dx + $dy * $dy}] [expr {$dx * $step}] [expr {$dy * $step}]]
        }
    }
    set offsets [lsort -integer -index 0 $offsets]

    set clusters 0
    set cells 0
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y - $pitch / 2 < [$core yMax]} {incr y $pitch} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x - $pitch / 2 < [$core xMax]} {incr x $pitch} {
            set rows {}
            foreach offset $offsets {
                lassign $offset distance dx dy
                set x_min [expr {$x + $dx - $cluster_width / 2}]
                set y_min [expr {$y + $dy - $cluster_height / 2}]
                set cluster_box [list $x_min $y_min [expr {$x_min + $cluster_width}] [expr {$y_min + $cluster_height}]]
                set blocked 0
                foreach obstacle $obstacles {
                    if {[spare_boxes_overlap $cluster_box $obstacle]} { set blocked 1; break }
                }
                if {$blocked} continue
                set rows {}
                set first_row [expr {[$core yMin] + (($y_min - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
                for {set row_y $first_row} {$row_y < $first_row + $cluster_height} {incr row_y $row_height} {
                    if {![dict exists $row_spans $row_y]} continue
                    foreach span [dict get $row_spans $row_y] {
                        lassign $span span_min span_max row
                        if {$span_min <= $x_min && $x_min + $cluster_width <= $span_max} { lappend rows [list $row $row_y] }
                    }
                }
                if {[llength $rows] == 3} break
                set rows {}
            }
            if {![llength $rows]} continue

            set prefix spare_$clusters
            set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
            set low [odb::dbNet_create $block ${prefix}_low]
            [$tie findITerm L] connect $low
            set placed [list $tie]
            dict for {cell master} $masters {
                set inst [odb::dbInst_create $block $master ${prefix}_$cell]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                        $iterm connect $low
                    }
                }
                lappend placed $inst
            }

            # side by side in the rows at that point; legalization moves them into free sites
            set rows [lsort -integer -index 1 $rows]
            set row_index 0
            set next_x $x_min
            foreach inst $placed {
                if {$next_x + [[$inst getMaster] getWidth] > $x_min + $cluster_width && $row_index < [llength $rows] - 1} {
                    incr row_index
                    set next_x $x_min
                }
                lassign [lindex $rows $row_index] row row_y
                $inst setOrient [$row getOrient]
                $inst setLocation $next_x $row_y
                $inst setPlacementStatus PLACED
                if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
                # Legalization keeps a cell out of any region that its group does not own.
                foreach group [$block getGroups] {
                    set region [$group getRegion]
                    if {$region eq "NULL"} continue
                    foreach box [$region getBoundaries] {
                        if {$next_x >= [$box xMin] && $next_x < [$box xMax] && $row_y >= [$box yMin] && $row_y < [$box yMax]} {
                            $group addInst $inst
                        }
                    }
                }
                incr next_x [[$inst getMaster] getWidth]
            }
            $low setDoNotTouch 1
            incr clusters
            incr cells [llength $placed]
        }
    }
    global_connect
    puts "spares: $clusters clusters of [dict size $masters] cells and a tie cell, $cells cells on a grid of $pitch_um um"
    return $cells
}
