# =============================================================================
# kit.tcl
# ASAP7 views shared by every stage
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_dir      $::env(FLOW_KIT)

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
set kit(tech_lef)   $platform_dir/lef/asap7_tech_1x_201209.lef
set kit(cell_lefs)  [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit(macros)     {fakeregfile_32x46 fakeram_256x128}
set kit(site)       asap7sc7p5t
set kit(tracks)     $platform_dir/openRoad/make_tracks.tcl
set kit(rc)         $platform_dir/setRC.tcl
set kit(tap_cell)   TAPCELL_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------
# The first threshold flavour gives the flops and clock cells.
set kit(vts)        {LVT RVT SLVT}

proc kit_libs {corner} {
    global kit kit_dir platform_dir
    set libs {}
    foreach vt $kit(vts) {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend libs {*}[glob $kit_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib]
        }
        lappend libs [glob $kit_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    return $libs
}

proc kit_seq_lib {corner} {
    global kit kit_dir
    return $kit_dir/asap7sc7p5t_SEQ_[lindex $kit(vts) 0]_${corner}_nldm_220123.lib
}

proc kit_macro_libs {} {
    global kit platform_dir
    set libs {}
    foreach macro $kit(macros) {
        lappend libs $platform_dir/lib/NLDM/$macro.lib
    }
    return $libs
}

proc kit_macro_lefs {} {
    global kit platform_dir
    set lefs {}
    foreach macro $kit(macros) {
        lappend lefs $platform_dir/lef/$macro.lef
    }
    return $lefs
}

# Yosys would map every flop to DFFHQx4, which has no scan twin.
set kit(dont_use)   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
