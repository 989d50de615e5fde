# =============================================================================
# route.tcl
# Global and detailed routing
# =============================================================================

source flow/open.tcl
set ::clock_tree_built 1
open_stage cts $cts(corners)
set_dont_use $kit(dont_use)

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------
set_global_routing_layer_adjustment $floorplan(signal_layers) $route(adjustment)
global_route -congestion_report_file $out_dir/route_congestion.rpt -congestion_iterations 50
estimate_parasitics -global_routing

# Repair on global-route parasitics, rerouting only what changed
global_route -start_incremental
repair_timing -setup -setup_margin $cts(setup_margin) -max_utilization $place(max_utilization)
repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $place(max_utilization)
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_incremental.rpt

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $route(iterations) -verbose 0

save_stage route $out_dir/cts.sdc
