# =============================================================================
# thrasher_ed.tcl
# Flow settings of the Thrasher-ED top level
# =============================================================================

set flow(blocks)                  lane_group

# =============================================================================
# Synthesis
# =============================================================================
set synth(top)                    thrasher_ed
set synth(blackboxes)             lane_group
set synth(abc_delay_ps)           888
set synth(abc_driver)             BUFx2_ASAP7_75t_L
set synth(abc_load_ff)            3.898
set synth(tie_high)               {TIEHIx1_ASAP7_75t_L H}
set synth(tie_low)                {TIELOx1_ASAP7_75t_L L}
set synth(buffer)                 {BUFx2_ASAP7_75t_L A Y}

# =============================================================================
# Floorplan
# =============================================================================
# Partition row along the south edge, deskew row and crossbar band above it,
# east block of pattern memories. The band also takes the height that keeps
# the die at 2.2:1.
set floorplan(aspect_ratio)       2.2
set floorplan(edge_space)         2.0
# The group ports' input buffers stand in a strip below the partition row,
# under their pins, since the partitions leave only M7 to the top.
set floorplan(port_strip)         6.48
set floorplan(partition_channel)  4.0
set floorplan(deskew_gap)         2.0
set floorplan(band_height)        23.0
set floorplan(east_gap)           5.0
set floorplan(east_width)         99.0
set floorplan(pattern_y)          24.0
set floorplan(pattern_channel)    8.0
set floorplan(core_margin)        1.08
set floorplan(macro_grid)         0.432
set floorplan(row_height)         0.27
set floorplan(pin_layer)          M5
set floorplan(west_pin_layer)     M4
set floorplan(pin_length)         0.192
set floorplan(pin_edge_margin)    1.0
set floorplan(tap_distance)       25
set floorplan(macro_halo)         {1.08 1.08}
set floorplan(pin_keepout)        2.16
set floorplan(row_min_width)      2.0
set floorplan(signal_layers)      M2-M7
set floorplan(clock_layers)       M4-M7

# =============================================================================
# Power grid
# =============================================================================
set pdn(pin_layers)               {M8 M9}
# Each 16 um bump must cross an M9 strap of its own rail, so the M9 pitch
# stays under the pad width less one strap.
#                                 layer  width  spacing  pitch   offset
set pdn(straps)                   {{M5   0.120  0.072     5.400  0.300}
                                   {M6   0.288  0.096     5.400  0.513}
                                   {M7   0.544  0.128    10.800  1.000}
                                   {M8   1.600  0.400    10.800  2.000}
                                   {M9   1.600  0.400    10.800  2.000}}
#                                 layer  over
set pdn(dense)                    {{M8   fakeregfile_32x46}
                                   {M9   fakeram_256x128}}
# The deck wants 45 nm between V6 cuts, where pdngen leaves 34.
#                                 lower  upper  cut pitch
set pdn(connects)                 {{M5   M6}
                                   {M6   M7    0.078}
                                   {M7   M8    0.078}
                                   {M8   M9    0.114}}
# The macro grids' halo equals the placement halo. At 2 um the rows just
# outside the placement halo had no via to the straps over their length.
#                                 master             halo                   connects
set pdn(macro_grids)              {{lane_group        {0 0 0 0}              {{M6 M7 0.078}}}
                                   {fakeregfile_32x46 {1.08 1.08 1.08 1.08}  {{M4 M5}}}
                                   {fakeram_256x128   {1.08 1.08 1.08 1.08}  {{M4 M5}}}}

# =============================================================================
# Scan
# =============================================================================
set scan(chains)                  16
# The AXI tree runs ahead of the core tree once it hangs on the root
set scan(early_trees)             {u_axi_clock.u_gate.u_icg}
# A lockup after a segment stands beside its last flop, on its own tree's leaves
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
# Clock control and AXI clock cells at the west edge, between the clk_a and
# clk_b pins (um)
set place(clock_cells)            {u_clock_control.* u_axi_clock.*}
set place(clock_area)             {1.08 91.8 9.72 117.72}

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
set cts(setup_margin)             5
# Hold is repaired in the hold stage alone, so that the tree stage leaves
# the endpoints short of hold for the census.
set cts(hold_in_stage)            1
# Hold is repaired on placement parasitics, and the routed top came out
# up to 26 ps shorter at FF, so the top repairs with 15 ps in hand.
set cts(hold_margin)              15
# The AXI gate takes the root net, ahead of the balanced tree, and drives
# the AXI tree at this size. Its divider stays on the tree, a full cycle
# ahead of the gate's next edge.
set cts(core_root)                u_clock_control.u_test_mux.u_mux
set cts(root_drive)               BUFx24_ASAP7_75t_L
set cts(early_pins)               {u_axi_clock.u_gate.u_icg/CLK}
set cts(axi_gate)                 u_axi_clock.u_gate.u_icg
set cts(axi_gate_master)          ICGx4_ASAP7_75t_L
# The forwarded AXI clock's pin follows its registers
set cts(forwarded_port)           axi_clk_out
set cts(forwarded_clock)          axi_clk
# A clock driver whose slowest load is over 49 ps at SS on placement
# parasitics takes the next size, at most twice: the routed slews came out
# up to 23 ps over the placement figure.
set cts(drive_slew)               49
set cts(drive_rounds)             2
set cts(drive_ladder)             {{BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
                                   {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}}
# Skew balancing of core_clk after the tree (ps, placement parasitics). A
# partition's pin counts with its own tree's planned insertion. The latest
# sink is held 30 ps under the 590 ps insertion limit. At 580 ps, the
# routed latest sink by sign-off's parasitics at SS came 3 ps earlier than
# the balancing's figure in run 30 (its final top), and 28 ps later in run
# 38 and 16 ps later in run 42 (before the ECO). The routed clock nets
# carry coupling to their neighbours, which the placement estimate does not
# give apart: 22 of the 36 fF of the net above the pattern memory's leaf in
# run 42.
set cts(core_clock_or)            u_clock_control.u_or.u_or
set cts(partition_insertion)      110
set cts(balance_max)              560
set cts(balance_skew)             50
set cts(balance_step)             15
set cts(balance_cell)             BUFx12f_ASAP7_75t_L
set cts(balance_rounds)           12
# The memories' own buffers are filled only to this floor (ps), which keeps
# them within the 100 ps skew limit of the window's latest sink and up to
# about 50 ps ahead of the registers that launch their inputs
set cts(memory_floor)             490
# A partition's pin is padded at the pin itself to this floor (ps, with
# its planned insertion), since the routed partition pins came out 26 to
# 36 ps earlier than placement parasitics gave (run 23)
set cts(partition_floor)          545

# Each chain segment is restitched by clock arrival once the tree stands,
# and a lockup goes where the next segment's latest clock comes this much
# ahead of the lockup's own (ps at SS)
set cts(scan_order)               1
set cts(lockup_lead)              100

# Hold is repaired in the main mode at the fast corner, then in slow, whose
# clock control times its own PLL's crossings, then in shift, whose ports
# and lockups see other clock arrivals, at both corners.
set hold(passes)                  {fast:FF slow:FF shift:FF fast:SS shift:SS}

# =============================================================================
# Routing
# =============================================================================
set route(adjustment)             0.25
set route(iterations)             64

# =============================================================================
# ECO
# =============================================================================
# Threshold swaps on the finished database take every cell of the worst
# paths to SLVT, by the sign-off run's parasitics, until no path lies
# within the margin (ps)
set eco(margin)                   10
set eco(paths)                    200
set eco(rounds)                   20
# Where the swaps leave a path within the upsize margin (ps), its longest
# stages with a stronger master are tried, up to the given number a path,
# in up to the given rounds. Run 38's incremental pass left -1.7 ps on a
# path whose cells were all SLVT already.
set eco(upsize_margin)            5
set eco(upsize_rounds)            4
set eco(upsize_tries)             4
# Hold cells at FF. The platform bars the xp cells for repair, and the
# delay cell is named here on purpose.
set eco(hold_cell)                HB1xp67_ASAP7_75t_R
# The ECO's new route moved hold by up to 18 ps (run 14), and the
# incremental pass after it repairs at 5 ps what that leaves short, so the
# ECO itself works at 10 ps. At 20 ps it took 2,676 cells in run 19.
set eco(hold_margin)              10
set eco(hold_paths)               1000
set eco(hold_rounds)              4
set eco(hold_setup_guard)         150
# Hold is timed in each mode whose constraints differ for hold: the rate
# modes share their hold paths but for the clock control's crossings with
# the running PLL, and shift times the scan inputs and the AXI inputs
# against the test clock.
set eco(hold_modes)               {fast slow shift}
# Data pins over this at SS or FF (the library's limit is 320 ps) get a
# stronger driver, in up to the given rounds. The target leaves room for
# the new route, which moves every wire.
set eco(slew_target)              260
set eco(slew_rounds)              3
# A partition's output cannot be resized: a net that it drives with pins
# over the target gets this buffer at the partition's pin. Run 38's final
# sign-off found 325.8 ps at the lockup that continues scan chain 7, 137 um
# of wire from the partition's scan output.
set eco(slew_buffer_master)       BUFx6f_ASAP7_75t_L
# Clock pins: sign-off's limit is 60 ps at TT, and SS runs about 12% slower
# on the same wires, so 62 ps at SS leaves some 5 ps in hand at TT
set eco(clock_slew_target)        62
# A leaf net with sinks over it gives those within 20 um of the farthest to
# a new buffer among them; under a clock gate the buffer is a BUFx12f.
set eco(clock_split_radius)       20
set eco(clock_split_master)       BUFx12f_ASAP7_75t_L
# A group whose latest sink is past 560 ps by the ECO's own timing at SS
# takes a clone of its leaf's driver in place of a buffer below it. That
# figure is the pin's arrival, which need not equal the clock report's
# insertion: in run 44 the cloned group was at 565.2 ps by the ECO.
set eco(clock_clone_after)        560
# Memory clock pins earlier than the core_clk insertion limit (590 ps) less
# its skew limit (100 ps), with 8 ps in hand, take a buffer in front
set eco(clock_pad_clock)          core_clk
set eco(clock_pad_before)         498
set eco(clock_pad_master)         BUFx12f_ASAP7_75t_L
# The incremental pass times the routed wires that it keeps, so it works
# close to the limits: a hold margin of 5 ps and a slew target 20 ps under
# the library's limit. Its swaps keep every footprint and wire, and work to
# 20 ps: in run 38 an endpoint at +11.8 ps before the pass, outside the
# 10 ps margin, came to -3.1 ps after its route.
set eco(incremental_hold_margin)  5
set eco(incremental_slew_target)  300
set eco(incremental_margin)       20

# =============================================================================
# Finish
# =============================================================================
set finish(fillers)               {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
