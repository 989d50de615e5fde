# =============================================================================
# clock_slew_limit.sdc
# FAST constraints with a clock-path slew limit
# =============================================================================

source constraints/thrasher_ed_fast.sdc

# 20 ps, below what any clock pin of the placed top reaches
set_max_transition -clock_path 20 [all_clocks]
