# Area, threshold flavours and clock tree of one routed level: CHECK_LAYOUT (a database or a DEF),
# CHECK_SPEF, CHECK_SDC, CHECK_MACROS and, at the top, PART_LEF and PART_LIB (the partition's views)
set corner SS
set macro_names $::env(CHECK_MACROS)
source flow/common/platform.tcl
if {[info exists ::env(PART_LIB)]} {
    read_lef $::env(PART_LEF)
    read_liberty $::env(PART_LIB)
}
if {[string match *.def $::env(CHECK_LAYOUT)]} {
    read_def $::env(CHECK_LAYOUT)
} else {
    read_db $::env(CHECK_LAYOUT)
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# cells, taps and macros over the core; fill and decap left out
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
array set area {cells 0 taps 0 macros 0 spares 0}
array set count {cells 0 taps 0 macros 0 slvt 0 spares 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    if {[regexp {^TAPCELL} $name]} {
        set kind taps
    } elseif {[$master isBlock]} {
        set kind macros
    } else {
        set kind cells
        if {[string match *_ASAP7_75t_SL $name]} { incr count(slvt) }
        if {[string match spare_* [$inst getName]]} {
            incr count(spares)
            set area(spares) [expr {$area(spares) + $size}]
        }
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $size}]
}
puts [format "LAYOUT core_um2 %.3f cells %d slvt %d taps %d macros %d cell_um2 %.3f tap_um2 %.3f macro_um2 %.3f spares %d spare_um2 %.3f" \
    $core_area $count(cells) $count(slvt) $count(taps) $count(macros) $area(cells) $area(taps) $area(macros) \
    $count(spares) $area(spares)]

# insertion delay and skew at the register clock pins, without the derates for variation
unset_timing_derate
report_clock_latency -include_internal_latency -digits 2
puts "LAYOUT end"
