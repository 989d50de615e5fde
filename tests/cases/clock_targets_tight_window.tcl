# =============================================================================
# clock_targets_tight_window.tcl
# Partition window of 1 ps around the planned insertion
# =============================================================================

set target(partition_window) 0.5
