# Picture of the top at one stage (PICTURE_STAGE, default 3_place), drawn from its DEF:
#   PICTURE_STAGE=5_2_route openroad -exit flow/top/picture.tcl

source flow/top/settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt_tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach macro $macro_names {
    read_lef $platform_dir/lef/$macro.lef
}
read_lef $part_lef
read_def $build_dir/$stage.def

# The supply grid would hide the cells, and display controls need the window, so this session
# drops the grid's wires before drawing.
foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -resolution 0.25 $build_dir/$stage.png
