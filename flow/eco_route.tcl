# =============================================================================
# eco_route.tcl
# Legalization of the ECO's cells and a new route of the finished database
# =============================================================================
# Only the cells in eco_cells.txt may move. Existing signal wires left pins
# of untouched nets without an access point (DRT-1231) in an incremental
# route, so every signal net is routed again, globally and in detail. The
# clock nets keep their wires: a new route of them moved some register
# clocks by up to 74 ps in run 18, which the sessions before this one could
# not time. Only a clock net on a pin of a cell in the list loses its wire.
# The detailed router leaves a net with wires alone in its first passes and
# touches it later only where a violation lies. The incremental pass keeps
# every wire but those of the nets that it changed.
# The database is never written after an extraction in the same session,
# which would drop the router's patches.

source flow/open.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
open_stage final $cts(setup_corner)

set block [ord::get_db_block]
set names [eco_noted_cells]
if {[llength $names] == 0} {
    puts "ECO: no cell added or changed, database unchanged"
    exit
}

set moving {}
set listed [dict create]
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO cell $name is not in the database"
    }
    lappend moving $inst
    dict set listed [$inst getName] 1
}
puts "ECO: [llength $moving] cells to legalize"

# -----------------------------------------------------------------------------
# Legalization of the listed cells only
# -----------------------------------------------------------------------------
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $listed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst $moving {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
        error "ECO cell [$inst getName] is not placed"
    }
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set touched [dict create]
foreach inst $moving {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [eco_noted_nets] {
    dict set touched $name 1
}

# Wires that stay
proc eco_unroute {keep_signals} {
    global block touched
    set kept 0
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set keep [expr {$keep_signals || [$net getSigType] eq "CLOCK"}]
        if {$keep && ![dict exists $touched [$net getName]]} {
            incr kept
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
    puts "ECO: $kept nets keep their wires, $rerouted nets lose theirs"
}
eco_unroute $eco_incremental

set_global_routing_layer_adjustment $floorplan(signal_layers) $route(adjustment)
global_route -congestion_report_file $out_dir/${eco_stem}_route_congestion.rpt -congestion_iterations 50
set drc_report $out_dir/${eco_stem}_route_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $route(iterations) -verbose 1} message]} {
    if {!$eco_incremental} {
        error $message
    }
    # A pin of an untouched net can lack an access point next to the kept
    # wires (DRT-1231), so the pass falls back to a new route of every
    # signal net.
    puts "ECO: incremental route stopped ($message), every signal net is routed again"
    eco_unroute 0
    global_route -congestion_report_file $out_dir/${eco_stem}_route_congestion.rpt -congestion_iterations 50
    detailed_route -output_drc $drc_report -droute_end_iter $route(iterations) -verbose 1
}

set fillers {}
foreach vt {L R SL} {
    foreach name $finish(fillers) {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_def $out_dir/final.def
write_verilog $out_dir/final.v
save_stage final $out_dir/final.sdc
