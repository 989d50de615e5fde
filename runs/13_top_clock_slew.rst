=====================================
Closing the top, pass six
=====================================

This record covers the causes of run 23's clock misses, the changes to
the tree stage and the ECO that answer them, a trial of those changes on
run 23's placement (run 25), and ``make signoff`` from a clean clone at
217165a (run 26).

1. Causes in run 23
===================

``make clock-arrivals`` gives the late ``core_clk`` arrival range of each
top unit at SS, a partition's pin with the balancing's planned 110 ps of
its own tree, and the clock nets whose slowest sink is over a slew. The
table below sets run 23's tree stage (placement parasitics), global route
(global-route parasitics) and routed top (sign-off's SS SPEF) side by
side, in ps.

===============================  ==============  ==============  ==============
Unit                             Tree stage      Global route    Routed
===============================  ==============  ==============  ==============
``u_group0`` pin + 110           517.3           524.5           490.5
``u_group1`` pin + 110           561.6           567.4           535.8
``u_group2`` pin + 110           560.4           571.3           537.8
``u_group3`` pin + 110           561.0           590.3           554.6
``u_count_bank``                 532.9 to 556.5  554.8 to 587.5  495.0 to 523.7
pattern data registers           543.8 to 561.0  569.2 to 644.0  527.5 to 591.0
``u_capture_stream``             543.8 to 579.6  568.0 to 603.0  532.1 to 579.9
memories                         506.4 to 574.5  535.0 to 591.7  500.9 to 561.7
===============================  ==============  ==============  ==============

* Skew. The earliest sink of the routed top is inside partition 0. The
  tree builder hung ``u_group0/core_clk`` on a net in the middle of its
  own delay chain toward the register tree (``delaynet_4_clk_a``), so the
  balancing, which pads the driver of a sink, found no room there without
  pushing that chain's later sinks out of the window, and left the pin 45
  ps ahead of the other partitions. The routed partition pins also came
  out 26 to 36 ps earlier than placement parasitics gave.
* Insertion. The latest sinks are the pattern memory's data registers
  behind ``u_pattern_memory.u_data_gate``. The gate was an ICGx1 that
  drove a 42 um wire to its tree's root buffer, at 113 ps of slew on
  placement parasitics, and a balancing delay cell in that tree
  (``delaybuf_balance_110``) took 31.5 ps on placement parasitics and
  69.4 ps routed. In the trial's tree stage 23 ICGx1 gates, each driving
  such a wire, had 53 to 166 ps of slew at their loads on placement
  parasitics, and the AXI gate's ICGx4 121.6 ps.
* Clock slew. The four lockups after the AXI segment (chains 0 to 3) were
  set beside the next segment's first flop, and the tree builder hung all
  four on one AXI leaf (``clknet_4_10_0_net611_regs``) that crossed the
  die: 86.7 ps at SS routed, 79.2 ps at TT. The crossbar leaf
  ``clknet_leaf_106_core_clk_regs`` (a BUFx8, 21 sinks) gave 54 ps on
  placement parasitics and 77.2 ps routed at SS, 67.6 ps at TT.

2. Changes
==========

* Lockups (``scan(lockup_at_launch)``, top only). A lockup after a chain
  segment stands beside that segment's last flop, among its own tree's
  leaves. The partition keeps the lockup beside the next flop.
* Clock drivers by slew (``cts(drive_slew)``, top only). After the tree
  and ahead of the balancing, a clock buffer or gate whose slowest load is
  over 49 ps at SS on placement parasitics takes the next size of its
  family (BUFx4 to BUFx24, ICGx1 to ICGx5), at most twice.
* Partition pins (``cts(partition_floor)``, top only). The balancing pads
  a partition's pin at the pin itself, up to 545 ps with the planned 110
  ps, instead of at a shared driver. The floor allows for the routed
  partition pins' lead on the placement figure.
* ECO clock slew (``eco(clock_slew_target)``). Before the threshold swaps
  the ECO upsizes a clock buffer or gate with a register, latch or macro
  clock pin over 62 ps at SS on sign-off's parasitics. On run 23's routed
  top it would have upsized five leaves, among them the lockups' AXI leaf
  and the crossbar leaf.
* The clock report judges ``scan_clk``'s skew in ``shift`` and reports its
  insertion, since the requirements give the 590 ps insertion limit from
  either PLL pin, and in ``shift`` the clock comes from the ``scan_clk``
  pin at the north edge.

3. Trial on run 23's placement (run 25)
=======================================

Run 25 took run 23's placed top (with the run-20 partition) through scan,
tree, hold, global and detailed route and finish with the flow of
217165a, by the stages' scripts one at a time, and was timed with
``signoff run --only parasitics,slack,clocks`` before any ECO. The tree
stage upsized 65 clock drivers (23 of them ICGx1 gates), the balancing
added 368 delay cells and took 12 out, and the hold stage added 1,128
hold cells (run 23: 1,301). At global route the worst setup was -9.0 ps
and hold +16.1 ps (run 23: -0.0 and +16.5). Arrivals at SS, in ps:

===============================  ==============  ==============  ==============
Unit                             Tree stage      Global route    Routed
===============================  ==============  ==============  ==============
``u_group0`` pin + 110           557.6           591.0           555.0
``u_group1`` pin + 110           550.4           582.0           543.4
``u_group2`` pin + 110           572.4           608.1           567.5
``u_group3`` pin + 110           568.4           592.6           568.5
``u_count_bank``                 525.9 to 551.6  547.7 to 570.4  499.5 to 534.8
pattern data registers           525.9 to 547.4  550.8 to 611.6  523.1 to 586.9
``u_capture_stream``             533.6 to 579.1  584.1 to 621.7  534.4 to 592.9
memories                         497.2 to 571.5  532.0 to 587.1  504.8 to 557.3
===============================  ==============  ==============  ==============

The partition pins now lie among the top's sinks, and the routed spread
of the top's own sinks is 499.5 to 592.9 ps, against 490.5 to 591.0 ps in
run 23. The lockups after the AXI segment take 19 to 24 ps of slew at
global route. Three clock nets still have a sink over 55 ps at SS routed,
the pattern data leaf ``clknet_leaf_20_u_pattern_memory.data_clk`` (70.5
ps), the crossbar leaf ``clknet_leaf_106_core_clk_regs`` (69.4 ps) and an
error-compare leaf (59.2 ps); the ECO's clock-slew step takes the first
two. Before the ECO, sign-off timing gave setup -33.1 ps at SS in ``fast``
and hold -38.6 ps at FF, of the kind that the ECO repaired in run 23.

The offsets between the tree stage's figures and the routed ones differ
by unit, from -26 ps (the count bank) to +39 ps (the pattern data
registers), which is more than the 50 ps window leaves of the 100 ps
limit. Balancing on placement parasitics alone cannot hold the routed
skew under 100 ps with margin.

4. make signoff at 217165a (run 26)
===================================

Run 26 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone at
217165a into an empty build folder. The partition was rebuilt to GDS and
signed off (SIGNOFF PASS, setup +23.3 ps, hold +8.7 ps, 0.915 mW, and
``signoff run --release`` on it also gave SIGNOFF PASS). The top was built
from synthesis: the tree stage upsized 75 clock drivers, the balancing
added 281 delay cells and took 38 out (all 12 rounds used, 494.9 to 580.4
ps on placement parasitics), and the hold stage added 1,961 hold cells. At
global route setup was -0.2 ps and hold +16.9 ps. Sign-off timing before
the ECO gave setup -77.4 ps at SS in ``fast`` (120 endpoints, from
``u_register_file.pattern_lane`` to ``u_pattern_memory.row_write``) and
hold -18.1 ps at FF. ``make clock-arrivals`` on that routed top with
sign-off's SS SPEF gave, in ps:

===============================  ==============
Unit                             Routed
===============================  ==============
memories                         485.6 to 543.7
``u_count_bank``                 507.3 to 559.0
``u_error_compare``              525.6 to 596.6
partition pins + 110             531.1 to 553.9
pattern data registers           521.0 to 544.1
===============================  ==============

and the crossbar leaf ``clknet_leaf_105_core_clk_regs`` at 104.6 ps of
slew at SS, with its BUFx16f from the tree stage. Its route ran from the
crossbar band 22 um south on M5 and M6 and back to reach the lockup
``scan_lockup_15_19``, and from there to eight crossbar registers, 60 um of
detour on one leaf. The ECO's clock slew step upsized it to BUFx24 and
left it over the target, since the wire, not the driver, sets that slew.
The run was stopped in the ECO's route, and the step was given the leaf
split of abc9112.

5. make signoff at abc9112 (run 27)
===================================

Run 27 is ``make signoff SIGNOFF_FLAGS=--record`` at abc9112, in the clone
and build folder of run 26. Its partition's stages and the top's stages up
to the finish had been built by run 26 from the same inputs, so make reran
none of them; it signed off the partition again, restored the top's
routed database from the finish and ran the top's ECO, incremental pass,
sign-off and the project's checks. In the ECO the clock slew step upsized
the leaves ``clkbuf_leaf_85_core_clk_regs`` (BUFx8 to BUFx16f, 68.7 ps)
and ``clkbuf_leaf_105_core_clk_regs`` (BUFx16f to BUFx24, 106.6 ps), and
moved 10 of the latter's 20 sinks to a copy of it (104.6 ps before).

The ECO's route left every register, latch and macro clock pin at 60.9 ps
or less at SS (``make clock-arrivals`` with the sign-off run's SS SPEF
after the ECO), so the slew misses of runs 23 and 26 are gone. It also
made the clock later where the split hangs. The net above the two leaves,
``clknet_3_5__leaf_core_clk_regs`` (a BUFx24 with 18 loads), now carried
two BUFx24 inputs, the upsized leaf and its copy 41 um east of the driver,
and was routed again among the 33,014 signal nets of the ECO's route. At
SS the slew at its loads rose to 174 to 218 ps, and the leaves below it
came out about 60 ps later than before:

==================================================  ============  ==========
Pin, after the ECO                                  Arrival (ps)  Slew (ps)
==================================================  ============  ==========
``clkbuf_3_5__f_core_clk_regs/Y``                   464.5         26.4
``clkbuf_leaf_104_core_clk_regs/A``                 520.4         173.8
``clkbuf_leaf_105_core_clk_regs/A``                 524.8         185.5
``eco_clock_split_0/A``                             536.6         217.6
``u_align.u_crossbar.cmp_word[224]_reg/CLK``        599.0         30.9
``scan_lockup_15_19/CLK``                           601.2         32.2
==================================================  ============  ==========

The sign-off timing run after the ECO gave setup -37.9 ps at SS in
``fast`` (109 endpoints, launched by ``u_error_compare.lane_error`` on
leaf 104 at 586 ps), hold -39.8 ps at FF in ``shift`` (input ``cap_ready``
to ``u_capture_stream.read_pointer``) and four data pins over the 320 ps
slew limit, and ``make clock-arrivals`` gave ``core_clk`` sinks from
480.1 to 613.4 ps. The clock slew step judged only the sinks' slew, and
neither the load that a bigger leaf and its copy put on the net above nor
that net's new route. A copy of the leaf's original size, set beside the
leaf and given the far sinks over a net of its own, would have kept the
upper net as it was.

The incremental pass took setup from -37.9 to -14.7 ps on the flow's own
timing with 249 threshold swaps and six upsizes, and added 52 hold cells.
The sign-off run with ``--record`` then gave SIGNOFF FAIL on ``slack``
(setup -14.6 ps at SS in ``fast``, 2 of 13,908 endpoints, from
``u_error_compare.lane_error[1]`` to ``u_count_bank.dropped_count[15]``)
and ``clocks``: the capture stream's ``core_clk`` port registers spread
74.8 ps at SS in ``fast`` (44.4 ps allowed, 10 of 90 over) and in
``slow`` (62.1 ps allowed, 4 over), with ``read_pointer[2]`` at 566.4 ps
against a mean of 491.5 ps. Hold met in every mode and corner, and the
clock slew at every register, latch and macro clock pin met its 60 ps at
TT, so the pending row for clock slew was taken out. Hold was +1.8 ps at FF in ``shift``. Every
other check passed (load, port budgets, equivalence, LVS, DRC, crossings,
routing, macros, bench, gate-level runs, coverage, mutants and levels),
and IR drop stays open with its ``tool:`` reason at 6.97% on VDD and
7.03% on VSS. The verdict line reads ``SIGNOFF FAIL thrasher_ed: 26
passed; failed: slack, clocks; open: ir``. The top has 31,832 placed
cells and draws 156.6 mW at TT on the workload at sign-off's memory
count. The run's figures are recorded in ``runs/signoff.csv``.

The project's checks in the same ``make signoff`` gave FOUR-STATE PASS,
SCAN SHIFT PASS on both levels (4 chains in 667 shift cycles, 16 in
1,043), the hand-off constraint check within 0.5 ps in every mode on both
levels, and TARGETS PASS (22 figures, SLVT 6.01% in all). Flat timing
gave setup -14.6 ps at SS in ``fast`` and hold +1.6 ps at FF, and the
clock report 133.7 ps of ``core_clk`` skew and 613.6 ps of insertion from
``clk_a`` (617.0 ps from ``clk_b``) at SS, with ``axi_clk`` at 296.6 ps
and ``axi_clk_out`` at 344.1 ps. ``make signoff`` exited with status 2.

6. Not done, or weak
====================

* The top is not signed off, and release 1.0 was not made: its
  ``make signoff`` and the hand-off belong to a top that signs off.
* The ECO's clock-slew split loads the net above the leaf and lets the
  ECO's route move it; the next attempt copies the leaf at its own size
  beside it and gives the far sinks a net of their own, and checks the
  slew at the upper net's loads as well.
* The balancing still works on placement parasitics, whose offsets from
  the routed arrivals differ by unit by up to 65 ps. A balancing step on
  the routed top, on sign-off's parasitics, is not written.
* Run 27 is ``make signoff`` in run 26's clone and build folder; only the
  ECO script differs between 217165a and abc9112, and make reran no stage
  before the ECO. It is not a run from an empty build folder.
