# =============================================================================
# thrasher_ed_fast.sdc
# Top-level constraints, FAST rate mode, core clock from clk_a
# =============================================================================

set sdc_mode fast
source [file join [file dirname [info script]] thrasher_ed_common.sdc]
