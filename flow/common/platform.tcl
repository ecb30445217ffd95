# ASAP7 views at the slow corner, with the SRAMs named in macro_names

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
if {![info exists corner]} { set corner SS }

# physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt_tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach macro $macro_names {
    read_lef $platform_dir/lef/$macro.lef
}

# timing views
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The fakeram views have one corner, so they stand in at every corner.
foreach macro $macro_names {
    read_liberty $lib_dir/$macro.lib
}

# cells the steps may not add
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDFL* ICG*}
