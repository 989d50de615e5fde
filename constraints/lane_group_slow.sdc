# =============================================================================
# lane_group_slow.sdc
# Partition constraints, SLOW rate mode at 1241.21 ps
# =============================================================================

set sdc_mode slow
source [file join [file dirname [info script]] lane_group_common.sdc]
