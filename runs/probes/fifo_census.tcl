# =============================================================================
# fifo_census.tcl
# Endpoints timed from the FIFO entries, one mode and corner
# =============================================================================
# Environment: FLOW_LEVEL=lane_group, FLOW_BUILD, FLOW_THREADS, CENSUS_MODE,
# CENSUS_CORNER, CENSUS_SDC (mode file), CENSUS_SPEF, CENSUS_OUT (folder).

source flow/open.tcl
set ::clock_tree_built 1
set mode   $::env(CENSUS_MODE)
set corner $::env(CENSUS_CORNER)
set tag    ${mode}_$corner

proc give_up {message} {
    puts "fifo_census: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach file [list $out_dir/final.odb $::env(CENSUS_SDC) $::env(CENSUS_SPEF)] {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}
read_db $out_dir/final.odb
read_libs $corner
read_sdc $::env(CENSUS_SDC)
apply_layer_limits
read_spef $::env(CENSUS_SPEF)

# Gated entries are timed in shift as sign-off times them
if {$mode eq "shift"} {
    time_gated_registers
}

set entries [get_cells u_fifo.u_storage.gen_entry*.data*_reg]
if {[llength $entries] != 1056} {
    give_up "found [llength $entries] FIFO entry flops, not 1056"
}

proc clock_pin {pin} {
    set cell [get_cells -of_objects $pin]
    return [get_pins [get_full_name $cell]/CLK]
}

proc leaf {pin} {
    return [get_full_name [get_nets -of_objects $pin]]
}

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------
# Each entry drives the read multiplexer and the next scan input. Pins are
# read for their own slack, since path searches from the 1,056 entries in
# shift did not end within 15 minutes. The output registers' D pins count in
# shift only, where the exception no longer reaches them.
set block [ord::get_db_block]
set endpoints {}
foreach cell $entries {
    set inst [sta::sta_to_db_inst $cell]
    set net  [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        give_up "[$inst getName] ([[$inst getMaster] getName]) has no QN net"
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set master [[$load getMaster] getName]
        if {[$iterm isInputSignal] && ([string match SDF* $master] || [string match DLL* $master])} {
            lappend endpoints [list [get_pins [$load getName]/$pin] [get_pins [$inst getName]/CLK]]
        }
    }
}
if {$mode eq "shift"} {
    foreach pin [get_pins {u_fifo.lane_word*_reg/D u_fifo.lane_marker*_reg/D}] {
        lappend endpoints [list $pin ""]
    }
}

# -----------------------------------------------------------------------------
# Slack and clock arrivals
# -----------------------------------------------------------------------------
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
set tsv [open $::env(CENSUS_OUT)/$tag.tsv w]
puts $tsv [join {mode corner check endpoint cell pin slack_ps launch_leaf capture_leaf
                 launch_ps capture_ps skew_ps} \t]
foreach check $checks {
    set early [expr {$check eq "max" ? "max" : "min"}]
    set late  [expr {$check eq "max" ? "min" : "max"}]
    set count 0
    foreach item $endpoints {
        lassign $item endpoint launch_pin
        set capture_pin [clock_pin $endpoint]
        set capture [get_property $capture_pin arrival_${late}_rise]
        if {$launch_pin ne ""} {
            set launch [get_property $launch_pin arrival_${early}_rise]
            set launch_leaf [leaf $launch_pin]
            set skew [format %.1f [expr {$capture - $launch}]]
        } else {
            lassign {- - -} launch launch_leaf skew
        }
        # The lockups are latches that open on the falling edge
        if {[string match DLL* [get_property [get_cells -of_objects $endpoint] ref_name]]} {
            set capture [get_property $capture_pin arrival_${late}_fall]
            set skew -
        }
        puts $tsv [join [list $mode $corner $check [get_full_name $endpoint] \
                             [get_property [get_cells -of_objects $endpoint] ref_name] \
                             [get_property $endpoint lib_pin_name] [get_property $endpoint slack_$check] \
                             $launch_leaf [leaf $capture_pin] $launch $capture $skew] \t]
        incr count
    }
    puts "fifo_census: $tag $check: $count endpoints"
}
close $tsv
