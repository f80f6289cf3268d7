# callanish_rv block settings

# Design
set top callanish_rv
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir [file join $root build $top]
set files {}
foreach name [exec python3 -c {import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))} [file join $root design.json]] {
    lappend files [file join $root $name]
}
set lanes 8
set func_sdc [file join $root constraints func.sdc]
set shift_sdc [file join $root constraints shift.sdc]

# Clock periods (ps)
set core_period 888.9
set cfg_period 1777.8
set ts_period 6400.0
set scan_period 10000.0

# Libraries by corner. The first threshold flavour gives flops, ties and
# clock buffers.
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
set vts {LVT RVT SLVT}

set slow_libs {}
set typical_libs {}
set fast_libs {}
foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
        lappend slow_libs [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz]
        lappend typical_libs [file join $lib_dir asap7sc7p5t_${group}_${vt}_TT_nldm_${date}.lib.gz]
        lappend fast_libs [file join $lib_dir asap7sc7p5t_${group}_${vt}_FF_nldm_${date}.lib.gz]
    }
    lappend slow_libs [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
    lappend typical_libs [file join $lib_dir asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib]
    lappend fast_libs [file join $lib_dir asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib]
}

# The SRAMs have typical views only, used at every corner with a 10% derate.
set macros {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
    lappend macro_libs [file join $lib_dir $macro.lib]
    lappend macro_lefs [file join $platform_dir lef $macro.lef]
}

set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach tag {L R SL} {
    lappend cell_lefs [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}

# Synthesis. The platform bars the smallest drives, scan flops and clock
# gates from mapping and repair, and DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set scan_cell SDFHx1_ASAP7_75t_L
set tie_hi_cell TIEHIx1_ASAP7_75t_L
set tie_lo_cell TIELOx1_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L
set slvt_share_max 0.25

# Tools
set threads 4
