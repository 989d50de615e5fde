# =============================================================================
# flat_shift_early_data.sdc
# SHIFT constraints with group data arriving early
# =============================================================================

source constraints/thrasher_ed_shift.sdc

# 300 ps before the scan_clk edge stands in for the partitions' clock
# insertion, which a placed netlist with ideal clocks does not have. Every
# group data path then misses hold on a scan flop's D pin.
set_input_delay -clock scan_clk -min -300 [get_ports grp*_data*]
