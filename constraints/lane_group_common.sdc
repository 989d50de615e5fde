# =============================================================================
# lane_group_common.sdc
# Partition constraints shared by the three modes
# =============================================================================

# The mode file sets sdc_mode to fast, slow or shift before sourcing this one.
set core_period    [expr {$sdc_mode eq "slow" ? 1241.21 : 888.88}]
set scan_period    5000.0
set crossing_bound 880.0

# =============================================================================
# Port groups
# =============================================================================
set clock_ports    [get_ports {grp_clk core_clk}]
set group_inputs   [get_ports des_data*]
set core_inputs    [get_ports {core_rst_n relock fifo_restart}]
set core_outputs   [get_ports {lane_word* lane_marker* lane_valid* lane_locked* lane_dup* lane_offset* \
                               fifo_error}]
set scan_inputs    [get_ports {scan_mode scan_en scan_in*}]
set scan_outputs   [get_ports scan_out*]

# =============================================================================
# Functional clocks
# =============================================================================
if {$sdc_mode ne "shift"} {
    # Scan is off in both rate modes
    set_case_analysis 0 [get_ports {scan_mode scan_en}]

    create_clock -name grp_clk  -period $core_period [get_ports grp_clk]
    create_clock -name core_clk -period $core_period [get_ports core_clk]
}

# =============================================================================
# Scan clock
# =============================================================================
if {$sdc_mode eq "shift"} {
    # Shift selects the core_clk port at the group clock mux and opens every
    # clock gate
    set_case_analysis 1 [get_ports {scan_mode scan_en}]

    create_clock -name scan_clk -period $scan_period [get_ports core_clk]
}

# =============================================================================
# Uncertainty, propagation and derates
# =============================================================================
# Setup margin is 3% of each period, rounded up to 0.01 ps
foreach clock [get_clocks *] {
    set period [get_property $clock period]
    set_clock_uncertainty -setup [expr {ceil(3.0 * $period) / 100.0}] $clock
    set_clock_uncertainty -hold 8.0 $clock
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The partition's views are written without OCV, which the top applies to them
set timing_view [expr {[info exists ::timing_view] && $::timing_view}]
if {!$timing_view} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
}

# =============================================================================
# Drivers and loads
# =============================================================================
# write_timing_model would count these drivers into every arc of the
# partition's views, so the flow sets ::timing_view while it writes them.
if {!$timing_view} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
        [concat [get_ports grp_rst_n] $group_inputs $core_inputs $scan_inputs]
}
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# Deserializer inputs
# =============================================================================
# The top's pins lie 2 um below these, so the customer's 250 to 400 ps
# window is kept at the pins, widened by 10 ps each way for the top's
# port buffers.
if {$sdc_mode ne "shift"} {
    set_input_delay -clock grp_clk -min 240 $group_inputs
    set_input_delay -clock grp_clk -max 410 $group_inputs
}

# =============================================================================
# Core-side ports
# =============================================================================
# The top launches these from registers on its own core_clk tree at the same
# mean arrival and spreads them over four partitions, so it gets 40% of the
# period for inputs. Outputs leave straight from registers at the north edge,
# so the top gets 60% to reach the deskew buffers. Both are rounded up to
# 0.01 ps.
if {$sdc_mode ne "shift"} {
    set core_outside  [at_mean_arrival core_clk]
    set input_budget  [expr {ceil(40.0 * $core_period) / 100.0}]
    set output_budget [expr {ceil(60.0 * $core_period) / 100.0}]
    set_input_delay  {*}$core_outside -min 0              $core_inputs
    set_input_delay  {*}$core_outside -max $input_budget  $core_inputs
    set_output_delay {*}$core_outside -min 0              $core_outputs
    set_output_delay {*}$core_outside -max $output_budget $core_outputs
}

# =============================================================================
# Scan ports
# =============================================================================
# scan_en is 0 in the rate modes, so the scan ports get the core-side
# budgets there. In shift every functional and scan port gets half the scan
# period outside.
if {$sdc_mode ne "shift"} {
    set_input_delay  {*}$core_outside -min 0              [get_ports scan_in*]
    set_input_delay  {*}$core_outside -max $input_budget  [get_ports scan_in*]
    set_output_delay {*}$core_outside -min 0              $scan_outputs
    set_output_delay {*}$core_outside -max $output_budget $scan_outputs
} else {
    set scan_outside [at_mean_arrival scan_clk]
    set scan_budget  [expr {0.5 * $scan_period}]
    set shift_inputs [concat $group_inputs $core_inputs $scan_inputs]
    set shift_output [concat $core_outputs $scan_outputs]
    set_input_delay  {*}$scan_outside -min 0            $shift_inputs
    set_input_delay  {*}$scan_outside -max $scan_budget $shift_inputs
    set_output_delay {*}$scan_outside -min 0            $shift_output
    set_output_delay {*}$scan_outside -max $scan_budget $shift_output
}

# =============================================================================
# Group reset
# =============================================================================
# grp_rst_n is asynchronous and reaches only the first stage of the group's
# reset synchronizer. Bound the wire to one fast period and skip hold.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports grp_rst_n]
set_false_path -hold -from [get_ports grp_rst_n]

# =============================================================================
# FIFO and status crossings
# =============================================================================
# Gray pointers, the restart handshake, overflow, the relock toggle, lock and
# duplicate flags cross grp_clk and core_clk through two-flop synchronizers.
# Bound the path into each first stage and skip its hold check. These
# crossings exist in the rate modes only. In shift both sides run on
# scan_clk, so every path is timed as usual there.
if {$sdc_mode ne "shift"} {
    set sync_inputs [get_pins {u_fifo.u_write_sync.meta*/D u_fifo.u_read_sync.meta*/D \
                               u_relock.u_sync.meta*/D u_status.u_sync.meta*/D}]
    set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs
    set_false_path -hold -to $sync_inputs

    # FIFO entries are written in grp_clk and read into the core_clk output
    # registers only after the synchronized write pointer has passed them,
    # so they are stable when read. The scan links between entries stay
    # timed, since they lie inside grp_clk.
    set fifo_entries [get_cells u_fifo.u_storage.gen_entry*.data*_reg]
    set fifo_outputs [get_cells {u_fifo.lane_word*_reg u_fifo.lane_marker*_reg}]
    set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_entries -to $fifo_outputs
    set_false_path -hold -from $fifo_entries -to $fifo_outputs

    # The lock offset is loaded before the lane's lock flag rises and is held
    # while locked, so the synchronized rise of the flag qualifies its capture.
    set offset_source  [get_cells gen_lane*.u_channel.u_lock.lock_offset*_reg]
    set offset_capture [get_cells u_status.lane_offset*_reg]
    set_max_delay $crossing_bound -ignore_clock_latency -from $offset_source -to $offset_capture
    set_false_path -hold -from $offset_source -to $offset_capture
}
