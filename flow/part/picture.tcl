# Picture of the routed partition, drawn from its DEF: openroad -exit flow/part/picture.tcl

source flow/part/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt_tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach macro $macro_names {
    read_lef $platform_dir/lef/$macro.lef
}
read_def build/part/5_route.def

# The supply grid would hide the cells, so this session drops the grid's wires before drawing.
foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -resolution 0.1 build/part/5_route.png
