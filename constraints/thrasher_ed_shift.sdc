# =============================================================================
# thrasher_ed_shift.sdc
# Top-level constraints, scan shift on scan_clk
# =============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] thrasher_ed_common.sdc]
