# =============================================================================
# eco_hold.tcl
# Hold cells on the finished database, in one mode at FF
# =============================================================================
# The rate modes time the scan inputs with the test enable held low, and the
# test mode times the AXI inputs against its own input delays, so each mode
# in eco(hold_modes) has a session of its own. The cells are placed by
# eco_route.tcl, which routes the signal nets again.

source flow/open.tcl
source flow/eco_common.tcl
source flow/eco_hold_report.tcl
set ::clock_tree_built 1
set mode $::env(FLOW_ECO_MODE)
read_db $out_dir/final.odb
read_libs $cts(hold_corner)
read_sdc $::env(FLOW_SDC_DIR)/${level}_$mode.sdc
apply_layer_limits

# Existing nets keep the parasitics of the sign-off extraction. Extraction
# in this session would drop the router's patches from the database.
eco_read_parasitics $::env(FLOW_ECO_SPEF_HOLD)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set eco_report $out_dir/${eco_stem}_hold_report_$mode.txt
file delete $eco_report
proc report {args} {
    global eco_report
    tee -file $eco_report -append $args
}
report report_worst_slack -min -digits 1
report report_tns -min -digits 1

# -----------------------------------------------------------------------------
# Short endpoints
# -----------------------------------------------------------------------------
proc short_endpoints {} {
    global eco
    # Path ends die with the next timing update, so only names are kept.
    set names {}
    foreach end [find_timing_paths -path_delay min -group_path_count $eco(hold_paths) \
                     -endpoint_path_count 1 -slack_max $eco(hold_margin)] {
        set name [get_full_name [$end pin]]
        if {[string first / $name] >= 0} {
            lappend names $name
        }
    }
    return $names
}

set names [short_endpoints]

# OpenSTA passes no edge through a clock gate whose enable is held at 1, so
# in shift this session leaves the registers behind such a gate untimed,
# while sign-off times them. The incremental pass therefore also takes every
# endpoint that the sign-off run's hold report gives within the margin.
if {$eco_incremental} {
    set report $::env(FLOW_ECO_TIMING)/$mode/$cts(hold_corner)/hold.rpt
    set reported [signoff_short_endpoints $report $eco(hold_margin)]
    puts "ECO: [llength $reported] endpoints within $eco(hold_margin) ps in the sign-off report $report"
    foreach name $reported {
        if {[get_pins -quiet $name] eq ""} {
            error "reported endpoint $name is not in the design"
        }
        if {$name ni $names} {
            lappend names $name
        }
    }
}

# -----------------------------------------------------------------------------
# Hold cells
# -----------------------------------------------------------------------------
set inserted 0
set guarded {}
set cells {}
for {set round 0} {$round < $eco(hold_rounds) && [llength $names] > 0} {incr round} {
    foreach name $names {
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        if {$setup ne "INF" && $setup < $eco(hold_setup_guard)} {
            lappend guarded $name
            continue
        }
        # The cell goes to the endpoint pin itself, since a memory's
        # origin can lie far from its address pins.
        set iterm [sta::sta_to_db_pin $pin]
        eco_note_nets [list [$iterm getNet]]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set cell_name ${eco_prefix}_${mode}_$inserted
        insert_buffer -buffer_cell $eco(hold_cell) -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $cell_name -net_name ${eco_prefix}_net_${mode}_$inserted
        # The tool may append to the names given, so the cell is found
        # as the endpoint's new driver.
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $eco(hold_cell)} {
            error "no hold cell ahead of $name"
        }
        lappend cells [$driver getInst]
        incr inserted
    }
    set names {}
    foreach name [short_endpoints] {
        if {$name ni $guarded} {
            lappend names $name
        }
    }
}
eco_note_cells $cells
puts "ECO: $inserted hold cells in $mode, [llength [lsort -unique $guarded]] endpoints held by the setup guard"
foreach name [lsort -unique $guarded] {
    puts "ECO: setup guard: $name"
}

# Drivers of pins over the slew target at FF get a stronger master, in the
# first mode only. Resizing comes after the hold cells, since the resizer
# refuses to insert while resized nets wait for new estimates (EST-0104).
set resized {}
if {$mode eq [lindex $eco(hold_modes) 0]} {
    set resized [eco_fix_slew $eco(slew_target) $eco(slew_rounds)]
    puts "ECO: [llength $resized] drivers upsized for slew at FF"
    eco_note_cells $resized
}

if {$inserted == 0 && [llength $resized] == 0} {
    puts "ECO: no hold endpoint within $eco(hold_margin) ps in $mode, database unchanged"
    exit
}

# Nets that the ECO made or changed carry placement estimates, so these
# figures are estimates.
report report_worst_slack -min -digits 1
report report_tns -min -digits 1
report report_worst_slack -max -digits 1

write_def $out_dir/final.def
write_verilog $out_dir/final.v
save_stage final $out_dir/final.sdc
