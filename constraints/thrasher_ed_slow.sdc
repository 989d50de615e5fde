# =============================================================================
# thrasher_ed_slow.sdc
# Top-level constraints, SLOW rate mode, core clock from clk_b
# =============================================================================

set sdc_mode slow
source [file join [file dirname [info script]] thrasher_ed_common.sdc]
