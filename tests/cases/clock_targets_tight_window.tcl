# =============================================================================
# clock_targets_tight_window.tcl
# Partition window narrower than any tree's own skew
# =============================================================================

set target(partition_window) 0.5
