# =============================================================================
# lane_group.tcl
# Flow settings of the lane-group partition
# =============================================================================

set flow(blocks)                  {}

# =============================================================================
# Synthesis
# =============================================================================
set synth(top)                    lane_group
set synth(blackboxes)             {}
set synth(abc_delay_ps)           888
set synth(abc_driver)             BUFx2_ASAP7_75t_L
set synth(abc_load_ff)            3.898
set synth(tie_high)               {TIEHIx1_ASAP7_75t_L H}
set synth(tie_low)                {TIELOx1_ASAP7_75t_L L}
set synth(buffer)                 {BUFx2_ASAP7_75t_L A Y}

# =============================================================================
# Floorplan
# =============================================================================
# The width gives each lane a 12 um strip under its deskew buffer at the top.
set floorplan(die_width)          47.088
set floorplan(height_grid)        0.54
set floorplan(utilization)        0.58
# Scan, the clock trees and hold repair grow the synthesized cell area by
# about a fifth, and the utilization target holds for the routed partition.
set floorplan(growth)             1.21
set floorplan(core_margin)        0.54
set floorplan(pin_layer)          M5
set floorplan(pin_length)         0.192
set floorplan(pin_edge_margin)    1.0
set floorplan(tap_distance)       25
set floorplan(macro_halo)         {1.08 1.08}
set floorplan(row_min_width)      2.0
set floorplan(signal_layers)      M2-M6
set floorplan(clock_layers)       M4-M6

# =============================================================================
# Power grid
# =============================================================================
set pdn(pin_layers)               M6
#                                 layer  width  spacing  pitch  offset
set pdn(straps)                   {{M5   0.120  0.072    5.400  0.300}
                                   {M6   0.288  0.096    5.400  0.513}}
set pdn(dense)                    {}
#                                 lower  upper  cut pitch
set pdn(connects)                 {{M5   M6}}
set pdn(macro_grids)              {}

# =============================================================================
# Scan
# =============================================================================
set scan(chains)                  4
set scan(lockup_between_gates)    1
# A lockup stands beside the flop that launches into it, on that flop's leaves
set scan(lockup_at_launch)        1

# =============================================================================
# Placement
# =============================================================================
set place(clock_rc_layer)         M5
set place(density)                0.75
set place(padding)                1
set place(slew_margin)            20
set place(cap_margin)             20
set place(setup_margin)           0
set place(max_utilization)        70
set place(report_paths)           5

# =============================================================================
# Clock tree
# =============================================================================
# One corner a session, since with both loaded a generated clock's latency
# mixes them
set cts(setup_corner)             SS
set cts(hold_corner)              FF
set cts(buffers)                  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root_buffer)              BUFx12f_ASAP7_75t_L
set cts(memory_buffer)            BUFx12f_ASAP7_75t_L
set cts(cluster_size)             20
set cts(cluster_diameter)         50
set cts(setup_margin)             10
set cts(hold_margin)              12

# Hold is repaired in the main mode at the fast corner, then in shift,
# whose ports and lockups see other clock arrivals, at both corners.
set hold(passes)                  {fast:FF shift:FF shift:SS}

# =============================================================================
# Routing
# =============================================================================
set route(adjustment)             0.25
set route(iterations)             64

# =============================================================================
# Finish
# =============================================================================
set finish(fillers)               {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# =============================================================================
# Timing views
# =============================================================================
# Run 13's routed top gave three partitions' core_clk pins 21 to 52 ps of
# slew at SS, and u_group2 92 ps. The views are characterized between those
# figures.
set abstract(clock_ports)         {core_clk grp_clk}
set abstract(clock_slew)          30
