# gatesyn script for both levels: gatesyn tools/synth.tcl top T sdc S files F out DIR [boxes {M ..}] [box_libs {L ..}]
set options [dict merge {boxes {} box_libs {} threads 4 corner SS} $argv]
foreach key {top sdc files out} {
    if {![dict exists $options $key]} { error "synth.tcl: $key is missing" }
}
set top [dict get $options top]
set out [dict get $options out]
set corner [dict get $options corner]
set_thread_count [dict get $options threads]

# libraries, slow corner first; SRAMs and hardened blocks last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro_lib [dict get $options box_libs] {
    read_liberty $macro_lib
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# cells the layout can't take
# DFFHQx4 has no scan twin, so every flop must be a DFFHQN that the scan swap turns into an SDFH.
# Latches, negative-edge flops and fractional drives stay out; scan flops and clock gates come in
# only by instance or by the scan swap. The kit's FF view of the RVT XOR2 and XNOR2 cells lacks timing
# groups that the SS view has, so those cells can't be timed at both corners.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG* XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers as written
# Registers keep their names and stay even where they are equal or constant, so that the
# layout's equivalence proof against the RTL pairs them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set file_list [split [string trim [read [open [dict get $options files]]]] \n]
set read_options {}
foreach box [dict get $options boxes] {
    lappend read_options -blackbox $box
}
read_rtl -top $top {*}$read_options {*}$file_list
link_design
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# build
synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.txt
report_checks -path_count 10 > $out/synth_timing.txt
write_netlist $out/1_synth.v
