# ASAP7 views with the SRAMs named in macro_names: the slow corner, another one named in corner, or
# several in one session named in corners (SS for setup, FF for hold)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
if {![info exists corner]} { set corner SS }
if {![info exists corners]} { set corners [list $corner] }

# physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt_tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
foreach macro $macro_names {
    read_lef $platform_dir/lef/$macro.lef
}

# timing views
if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
}
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty {*}$corner_option [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
        }
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}
# The fakeram views have one corner, so they stand in at every corner. A session with several
# corners reads a copy for each, under a library name of its own.
foreach macro $macro_names {
    if {[llength $corners] == 1} {
        read_liberty $lib_dir/$macro.lib
        continue
    }
    file mkdir build/macro_views
    set source [open $lib_dir/$macro.lib]
    set text [read $source]
    close $source
    foreach corner $corners {
        set name ${macro}_[string tolower $corner]
        set copy [open build/macro_views/$name.lib w]
        puts -nonewline $copy [regsub {library\s*\(\s*\w+\s*\)} $text "library ($name)"]
        close $copy
        read_liberty -corner [string tolower $corner] build/macro_views/$name.lib
    }
}

# fill and decap cells of every flavour
set filler_masters {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL}

# cells the steps may not add
# The FF view of the RVT XOR2 and XNOR2 cells lacks timing groups that the SS view has.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDFL* ICG* XOR2x*_ASAP7_75t_R XNOR2x*_ASAP7_75t_R}
