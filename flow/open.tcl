# =============================================================================
# open.tcl
# OpenROAD session setup and checkpoints
# =============================================================================

set level   $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_BUILD)
source flow/kit.tcl
source flow/settings/$level.tcl
set_thread_count $::env(FLOW_THREADS)
source $platform_dir/liberty_suppressions.tcl
suppress_message PPL 70

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
proc read_lefs {} {
    global kit flow
    read_lef $kit(tech_lef)
    foreach lef [concat $kit(cell_lefs) [kit_macro_lefs]] {
        read_lef $lef
    }
    foreach block $flow(blocks) {
        read_lef build/$block/$block.lef
    }
}

# With several corners each library is read for its own corner.
proc read_libs {corners} {
    global flow
    set option {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set option [list -corner $corner]
        }
        foreach lib [concat [kit_libs $corner] [kit_macro_libs]] {
            read_liberty {*}$option $lib
        }
        foreach block $flow(blocks) {
            read_liberty {*}$option build/$block/${block}_[string tolower $corner].lib
        }
    }
}

# -----------------------------------------------------------------------------
# Checkpoints
# -----------------------------------------------------------------------------
proc open_stage {stage {corners SS}} {
    global out_dir
    read_db $out_dir/$stage.odb
    read_libs $corners
    read_sdc $out_dir/$stage.sdc
    apply_layer_limits
}

proc save_stage {stage sdc} {
    global out_dir level
    write_db $out_dir/$stage.odb.tmp
    file copy -force $sdc $out_dir/$stage.sdc

    # A mode file sources the level's common file from its own folder.
    set common [file join [file dirname $sdc] ${level}_common.sdc]
    if {[file exists $common] && [file normalize [file dirname $sdc]] ne [file normalize $out_dir]} {
        file copy -force $common $out_dir
    }
    file rename -force $out_dir/$stage.odb.tmp $out_dir/$stage.odb
}

# -----------------------------------------------------------------------------
# Routing layers and parasitics estimate
# -----------------------------------------------------------------------------
proc apply_layer_limits {} {
    global floorplan place kit
    set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)
    source $kit(rc)

    # The platform's clock estimate is 51 ohm/um, against 19 on M5, where
    # the clock nets are planned.
    set_wire_rc -clock -layer $place(clock_rc_layer)
}

# -----------------------------------------------------------------------------
# Gated registers in shift
# -----------------------------------------------------------------------------
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, as
# scan_en holds them in shift, and leaves the registers behind it untimed
# while sign-off times them. Setting SE to 0 changes no arrival.
proc time_gated_registers {} {
    set enables {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend enables [get_pins [$inst getName]/SE]
        }
    }
    if {[llength $enables] > 0} {
        set_case_analysis 0 $enables
    }
}

