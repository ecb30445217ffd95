# Parasitics of a routed level with the flow's extraction rules: CHECK_LAYOUT (a database, or a DEF
# with CHECK_MACROS and at the top PART_LEF) to CHECK_SPEF
if {[string match *.def $::env(CHECK_LAYOUT)]} {
    set macro_names $::env(CHECK_MACROS)
    source flow/common/platform.tcl
    if {[info exists ::env(PART_LEF)]} {
        read_lef $::env(PART_LEF)
    }
    read_def $::env(CHECK_LAYOUT)
    source $platform_dir/setRC.tcl
} else {
    read_db $::env(CHECK_LAYOUT)
}

# The technology LEF gives the grid layers above M7 no resistance. No signal wire uses them, so
# they take the values of M7 and V8, which keeps extraction from guessing.
set tech [ord::get_db_tech]
foreach {layer like} {M8 M7 M9 M7 V9 V8 Pad V8} {
    [$tech findLayer $layer] setResistance [[$tech findLayer $like] getResistance]
}

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
