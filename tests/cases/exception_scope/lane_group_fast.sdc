# =============================================================================
# lane_group_fast.sdc
# Exception faults on the partition, fast mode
# =============================================================================

set_case_analysis 0 [get_ports {scan_mode scan_en}]
create_clock -name grp_clk  -period 888.88 [get_ports grp_clk]
create_clock -name core_clk -period 888.88 [get_ports core_clk]

# Hunt counter into its fanout, with no reason given
set hunt_count   [get_cells u_hunt_counter.count*_reg]
set check_phases [get_cells gen_lane*.u_channel.u_check.*_reg]
set_false_path -hold -from $hunt_count

# The count settles a cycle before the check reads it, as the assertion
# a_hunt_count_settled shows
set_false_path -setup -from $hunt_count -to $check_phases

# Bound on a misspelt pin list
set_max_delay 880.0 -to [get_pins u_fifo.u_write_synch.meta*/D]

# Bound between a port and an output that it never reaches
set_max_delay 880.0 -from [get_ports grp_rst_n] -to [get_ports fifo_error]

# Exception through a variable
set command set_false_path
$command -hold -from [get_ports relock]

# The counter's own frame is checked by a_group_frame
set_false_path -setup -from $hunt_count -to $hunt_count
