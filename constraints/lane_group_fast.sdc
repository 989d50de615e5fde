# =============================================================================
# lane_group_fast.sdc
# Partition constraints, FAST rate mode at 888.88 ps
# =============================================================================

set sdc_mode fast
source [file join [file dirname [info script]] lane_group_common.sdc]
