# =============================================================================
# clock_targets_wide_window.tcl
# Partition window from 50 to 950 ps
# =============================================================================

# Wide enough for any late arrival of a built tree, and above the early
# arrivals that the early derate case gives
set target(partition_nominal) 500.0
set target(partition_window)  450.0
