# =============================================================================
# thrasher_ed_fast.sdc
# Damaged FAST constraints without a clock
# =============================================================================

# No clock is defined, so the hold census can time no endpoint.
set_load 4.0 [all_outputs]
