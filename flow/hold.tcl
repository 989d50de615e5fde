# =============================================================================
# hold.tcl
# Hold repair in one mode at one corner
# =============================================================================

source flow/open.tcl
set ::clock_tree_built 1
lassign [split $::env(FLOW_HOLD_PASS) :] mode corner
set first [expr {![file exists $out_dir/hold.odb.pass]}]

# The first pass starts from the tree, the others from the pass before.
if {$first} {
    read_db $out_dir/cts.odb
} else {
    read_db $out_dir/hold.odb.pass
}
read_libs $corner
read_sdc $::env(FLOW_SDC_DIR)/${level}_$mode.sdc
apply_layer_limits
if {$mode eq "shift"} {
    time_gated_registers
}
set_dont_use $kit(dont_use)
estimate_parasitics -placement

repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $place(max_utilization)
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set report $out_dir/hold_report_${mode}_$corner.txt
file delete $report
proc report {args} {
    global report
    tee -file $report -append $args
}
report report_worst_slack -min -digits 1
report report_tns -min -digits 1
report report_worst_slack -max -digits 1
report report_design_area
report report_checks -path_delay min -group_path_count $place(report_paths) -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1

write_db $out_dir/hold.odb.pass
