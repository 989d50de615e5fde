# =============================================================================
# lane_group_shift.sdc
# Partition constraints, scan shift on the core_clk port
# =============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] lane_group_common.sdc]
