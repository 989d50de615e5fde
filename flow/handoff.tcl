# =============================================================================
# handoff.tcl
# Hand-off netlists, LEF, constraints and timing models
# =============================================================================

source flow/open.tcl
set step    $::env(HANDOFF_STEP)
set db      $::env(HANDOFF_DB)
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir

# The kit's clock gate views hold the enabled fall arc of CLK to GCLK under
# a when condition, and OpenSTA then cuts the gate whose SE is held at 1, as
# scan_mode holds the AXI gate in shift. The hand-off reads copies without
# that condition, the view that sign-off times, so that the AXI registers
# are clocked in every mode.
rename kit_libs kit_libs_stock
proc kit_libs {corner} {
    set libs {}
    foreach lib [kit_libs_stock $corner] {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set lib $::env(HANDOFF_KIT)/[file tail $lib]
        }
        lappend libs $lib
    }
    return $libs
}

read_db $db

# =============================================================================
# Netlists and LEF
# =============================================================================
if {$step eq "views"} {
    write_verilog $out_dir/$level.v
    write_verilog -include_pwr_gnd $out_dir/${level}_pg.v

    # Every layer that the level uses is blocked whole, as for the partition
    if {$level ne "lane_group"} {
        write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
    }
    exit
}

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set name   ${level}_${mode}_[string tolower $corner]
set spef   $::env(HANDOFF_SPEF)
read_libs $corner

# =============================================================================
# Constraints of one mode and corner
# =============================================================================
# The port budgets name the register nearest the mean clock arrival, which
# is a different register at each corner, so every corner gets its own file.
# The session reads as the sign-off run does: SPEF, then the mode's SDC on
# propagated clocks.
if {$step eq "constraints"} {
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc [file dirname $::env(FLOW_SDC)]/${level}_$mode.sdc
    set sdc $out_dir/$name.sdc
    write_sdc -no_timestamp -digits 3 $sdc.tmp

    set stream [open $sdc.tmp]
    set text [read $stream]
    close $stream
    file delete $sdc.tmp

    # write_sdc names the corner's library of a derated cell. Any library is
    # matched instead, as in the views.
    regsub -all {\[get_lib_cells \{[^/\}]+/} $text "\[get_lib_cells \{*/" text
    set rule [string repeat = 77]
    set stream [open $sdc w]
    puts $stream "# $rule\n# [file tail $sdc]\n# Hand-off constraints, mode $mode at $corner\n# $rule\n"
    puts $stream "# Port budgets count from a register clock pin of this layout (-reference_pin),"
    puts $stream "# chosen at $corner. Clocks must be propagated for them to hold.\n"
    puts -nonewline $stream $text
    close $stream

    # Clock arrival at each reference register, for a neighbour that shares
    # the block's clock
    read_spef $spef
    set table [open $out_dir/$name.insertion.csv w]
    foreach pin [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}} $text]] {
        regexp {\{([^\}]+)\}} $pin -> pin
        set clocks [get_property [get_pins $pin] clocks]
        if {[llength $clocks] != 1} {
            error "handoff.tcl: reference pin $pin carries [llength $clocks] clocks"
        }
        puts $table [format "%s,%s,%s,%s,%.3f,%.3f" $mode $corner [get_name $clocks] $pin \
            [get_property [get_pins $pin] arrival_min_rise] [get_property [get_pins $pin] arrival_max_rise]]
    }
    close $table
    exit
}

# =============================================================================
# Timing model of one mode and corner
# =============================================================================
# The model is characterized on the ports' own clocks, so the clocks that
# the block generates inside (core_clk, axi_clk and the forwarded
# axi_clk_out) are left out, and so are the port drivers, which would count
# into every arc. Port delays, loads and derates are set aside by
# write_timing_model itself.
if {$step eq "model"} {
    set stream [open $::env(HANDOFF_SDC)]
    set lines [split [read $stream] \n]
    close $stream

    set generated {}
    foreach line $lines {
        if {[regexp {^create_generated_clock -name (\S+)} $line -> clock]} {
            lappend generated $clock
        }
    }
    set kept {}
    foreach line $lines {
        set drop [regexp {^set_driving_cell } $line]
        foreach word [split [regsub -all {[][{}]} $line " "]] {
            if {$word in $generated} {
                set drop 1
            }
        }
        if {!$drop} {
            lappend kept $line
        }
    }
    set model_sdc $out_dir/$name.model.sdc
    set stream [open $model_sdc w]
    puts $stream [join $kept \n]
    close $stream

    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $model_sdc
    write_timing_model -library_name $name -cell_name $level $out_dir/$name.lib
    exit
}

error "handoff.tcl: unknown step $step"
