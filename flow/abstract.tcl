# =============================================================================
# abstract.tcl
# Partition LEF abstract and timing model of one corner
# =============================================================================

source flow/open.tcl
set stage  $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)

read_db $out_dir/$stage.odb
read_libs $corner

# The model would count the port drivers into every arc, and the top
# applies its own derates, so the constraints are read in their view form.
set ::timing_view 1
set ::clock_tree_built [expr {$stage ni {floorplan pdn place scan}}]
read_sdc $out_dir/$stage.sdc
apply_layer_limits

# Every layer that the partition uses is blocked whole, so the top routes
# over it on M7 only.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}

# The clock pins see the top's tree, not an ideal edge. The model's arcs
# are characterized at one slew there.
set_input_transition $abstract(clock_slew) [get_ports $abstract(clock_ports)]

# Extraction alone leaves the timer on pin loads, which made the model's
# arcs 30 to 76 ps short at SS, so the wires are read back from a SPEF.
set name ${level}_[string tolower $corner]
if {$stage in {place scan cts}} {
    estimate_parasitics -placement
} elseif {$stage eq "groute"} {
    estimate_parasitics -global_routing
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/${name}_abstract.spef
    read_spef $out_dir/${name}_abstract.spef
}
write_timing_model -library_name $name -cell_name $level $out_dir/$name.lib
