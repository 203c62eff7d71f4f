# ASAP7 views for every level and stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir build/kit/lib

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl
set site_name asap7sc7p5t

# LVT comes first: it gives the flops, ties and clock buffers.
set vt_tags {L R SL}
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set lookahead_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x64.lib]

# The kit ships one SIMPLE view per corner with this date, and a later FF copy we leave alone.
set liberty_groups {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120}

proc liberty_files {corner {tags {}}} {
    global kit_lib_dir liberty_groups vt_tags
    if {$tags eq ""} {
        set tags $vt_tags
    }
    set files {}
    foreach tag $tags {
        foreach group $liberty_groups {
            lassign [split $group _] kind date
            lappend files $kit_lib_dir/asap7sc7p5t_${kind}_${tag}VT_${corner}_nldm_${date}.lib
        }
    }
    return $files
}

# DFFHQx4 and DFFLQx4 have no scan twin. The x1p and xp cells stay barred, as in the platform.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set synth_dont_use_cells [concat $dont_use_cells {SDF* ICG* DFFL* DHL* DLL*}]

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
