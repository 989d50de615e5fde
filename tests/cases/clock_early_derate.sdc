# =============================================================================
# clock_early_derate.sdc
# FAST constraints with a far lower early derate
# =============================================================================

source constraints/thrasher_ed_fast.sdc

# Early arrivals at a twentieth of nominal, late ones unchanged
set_timing_derate -early 0.05 -cell_delay
set_timing_derate -early 0.05 -net_delay
