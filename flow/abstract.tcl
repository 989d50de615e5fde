# =============================================================================
# abstract.tcl
# Partition LEF abstract and timing model of one corner
# =============================================================================

source flow/open.tcl
set stage  $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)

read_db $out_dir/$stage.odb
read_libs $corner

# The model would count the port driver into every arc, so the constraints
# are read with set_driving_cell made a no-op.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]
read_sdc $out_dir/$stage.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
apply_layer_limits

# Every layer that the partition uses is blocked whole, so the top routes
# over it on M7 only.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}

if {$stage in {place cts}} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}
set name ${level}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $level $out_dir/$name.lib
