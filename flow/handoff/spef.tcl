# Parasitics of a routed level from its DEF (HANDOFF_DEF, with HANDOFF_MACROS and at the top
# PART_LEF) to HANDOFF_SPEF, extracted as sign-off extracts them: the platform's rules in the open
# extractor, with the cut resistances of the platform's RC settings
#
# The layout tool's own extractor, which scripts/extract_spef.tcl runs, gave the top 11 ps less
# setup slack at SS than sign-off's parasitics (53.2 against 64.6 ps), so the hand-off takes the
# open extractor, which reads the DEF rather than the layout tool's database.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt_tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach macro $::env(HANDOFF_MACROS) {
    read_lef $platform_dir/lef/$macro.lef
}
if {[info exists ::env(PART_LEF)]} {
    read_lef $::env(PART_LEF)
}
read_def $::env(HANDOFF_DEF)

# The RC settings take the library's units.
read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib.gz]] 0]
source $platform_dir/setRC.tcl

# The technology LEF gives the grid layers above M7 no resistance. No signal wire uses them, so
# they take the values of M7 and V8, as in the flow's own extraction.
set tech [ord::get_db_tech]
foreach {layer like} {M8 M7 M9 M7 V9 V8 Pad V8} {
    [$tech findLayer $layer] setResistance [[$tech findLayer $like] getResistance]
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
