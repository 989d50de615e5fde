# =============================================================================
# cts.tcl
# Clock trees, then setup and hold repair
# =============================================================================

source flow/open.tcl
open_stage place $cts(corners)
set_dont_use $kit(dont_use)

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# The tree builder finds no master for its dummy loads with two corners
# loaded (CTS-0118), so it balances without them.
repair_clock_inverters
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
    -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) -repair_clock_nets -dont_use_dummy_load

# The constraints propagate the clocks once the tree is built.
set ::clock_tree_built 1
read_sdc $out_dir/place.sdc
estimate_parasitics -placement
detailed_placement

# -----------------------------------------------------------------------------
# Repair with the tree
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin $cts(setup_margin) -max_utilization $place(max_utilization)
repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $place(max_utilization)
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set report $out_dir/cts_report.txt
file delete $report
proc report {args} {
    global report
    tee -file $report -append $args
}
report report_worst_slack -max -digits 1
report report_tns -max -digits 1
report report_worst_slack -min -digits 1
report report_tns -min -digits 1
report report_clock_skew -digits 1
report report_clock_min_period
report report_design_area
report report_checks -path_delay min -group_path_count $place(report_paths) -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report report_checks -path_delay max -group_path_count $place(report_paths) -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage cts $out_dir/place.sdc
