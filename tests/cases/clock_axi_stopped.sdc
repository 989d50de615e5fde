# =============================================================================
# clock_axi_stopped.sdc
# FAST constraints with one AXI register's clock held
# =============================================================================

source constraints/thrasher_ed_fast.sdc

# The register stays below the AXI gate, but axi_clk no longer reaches it
set_case_analysis 0 [get_pins {u_axi_reset.chain[0]_reg/CLK}]
