# =============================================================================
# eco_hold.tcl
# Hold buffers and incremental routing on the finished database
# =============================================================================

source flow/open.tcl
set ::clock_tree_built 1
open_stage final $cts(hold_corner)

# Existing nets keep the parasitics of the sign-off extraction. Extraction
# in this session would drop the router's patches from the database.
read_spef $::env(FLOW_ECO_SPEF_HOLD)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set eco_report $out_dir/eco_hold_report.txt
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
if {[llength $names] == 0} {
    puts "ECO: no hold endpoint within $eco(hold_margin) ps, database unchanged"
    exit
}

# -----------------------------------------------------------------------------
# Room for the buffers
# -----------------------------------------------------------------------------
remove_fillers
set_global_routing_layer_adjustment $floorplan(signal_layers) $route(adjustment)
global_route -start_incremental

set inserted 0
set guarded {}
for {set round 0} {$round < $eco(hold_rounds) && [llength $names] > 0} {incr round} {
    foreach name $names {
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        if {$setup ne "INF" && $setup < $eco(hold_setup_guard)} {
            lappend guarded $name
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $eco(hold_cell) -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
        incr inserted
    }
    set names {}
    foreach name [short_endpoints] {
        if {$name ni $guarded} {
            lappend names $name
        }
    }
}
puts "ECO: $inserted hold cells, [llength [lsort -unique $guarded]] endpoints held by the setup guard"
foreach name [lsort -unique $guarded] {
    puts "ECO: setup guard: $name"
}

# -----------------------------------------------------------------------------
# Legalization of the new cells only
# -----------------------------------------------------------------------------
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Existing wires left pins of untouched nets without an access point
# (DRT-1231), so every signal net is routed again on its guides.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
global_route -end_incremental
detailed_route -output_drc $out_dir/eco_route_drc.rpt -droute_end_iter $route(iterations) -verbose 1

set fillers {}
foreach vt {L R SL} {
    foreach name $finish(fillers) {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# New nets carry no parasitics here, so these figures are estimates.
report report_worst_slack -min -digits 1
report report_tns -min -digits 1
report report_worst_slack -max -digits 1

write_def $out_dir/final.def
write_verilog $out_dir/final.v
save_stage final $out_dir/final.sdc
