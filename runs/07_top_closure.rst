=========================
Closing the top, pass two
=========================

1. Routing markers of run 10
============================

The sign-off run of run 10 found 22,590 routing markers in the three tiles
that it checked, 13,098 of them minimum-area markers on M2, and the deck
found the same places, where the router's own report had been empty. A
check of one 15 x 13 um window of the crossbar band gave the cause:

===========================================================  =======
Database                                                     Markers
===========================================================  =======
``route.odb``, as the router left it                         2
``route.odb`` with filler                                    2
``route.odb`` with 542 threshold swaps in the window         2
``final.odb`` that run 10 signed off                         19,762
``route.odb`` with filler, after ``extract_parasitics``      19,762
===========================================================  =======

A first ECO attempt of that pass extracted parasitics in its session and
then saved the database, and extraction drops the router's patches. The
swap ECO that followed opened that database, so run 10 signed off a layout
without patches. The flow writes its databases before any extraction, and
the ECO reads the sign-off run's SPEF instead of extracting, so a run from
make cannot repeat this. The 13 short M2 pieces that ``lvs`` missed in run
10's GDS lay in the same places.

2. Clock tree balance
=====================

The tree builder sizes its delay chains from its own latency estimate.
In run 10 it put ten delay buffers (150 ps at SS) between the test mux and
the register tree, and six (100 ps) between ``clk_b`` and the clock OR,
where the two PLL clocks never meet. The registers behind the error mask's
clock gate then came 130 ps ahead of the register tree, and ``core_clk``
reached 703.6 ps from ``clk_b``.

``flow/balance.tcl`` now runs after the tree. It takes the delay buffers
off the PLL branches, and then, in rounds, times every ``core_clk`` sink
with placement parasitics (a partition's pin with its planned 110 ps
inside), removes one delay buffer from each cone whose latest sink is over
590 ps as long as its earliest stays within 70 ps of that, and puts delay
cells ahead of early leaves. On the same placed top the arrivals moved as
follows:

=====================================  ===============  =========  ==========  ==========
Tree                                   Arrivals (ps)    Skew (ps)  Setup (ps)  Hold (ps)
=====================================  ===============  =========  ==========  ==========
Tree builder alone                     534.7 to 648.9   114.2      -185.1      -101.0
Balanced, 590 ps and 70 ps window      525.5 to 592.5   67.0       -141.5      -53.0
=====================================  ===============  =========  ==========  ==========

Slack in this table is before any repair, at SS and FF with placement
parasitics. The builder's ``-delay_buffer_derate`` of 0.5 and 0 changed
nothing in this design, since its chains come from latency balancing.

3. Hold
=======

Hold was repaired with placement parasitics and a 5 ps margin, and run 10
came out up to 26.2 ps short at FF on 184 endpoints. The top now repairs
with a 15 ps margin, which took 5,117 hold buffers against 4,128.

The ECO stage also puts a delay cell ahead of each endpoint within 5 ps of
a hold miss at FF, by the sign-off SPEF. On run 10's database it placed
475 cells in four rounds. Routing only the touched nets stopped after 44
minutes of pin access with ``DRT-1231`` on a pin of a net that it had not
touched (``u_count_bank.bit_snapshot[28]_reg/D``), so the stage removes
every signal wire and routes again on the guides. It leaves the database
unchanged when no endpoint is short. In run 14 it placed 390 cells, and the
new route took 68 minutes on six threads and ended with one violation::

    ECO: 390 hold cells, 0 endpoints held by the setup guard
    [INFO DRT-0199]   Number of violations = 1.

The hold margin did not carry over. The balanced tree moved the short
paths, and run 13 missed hold by 59.5 ps at FF before the ECO, against
28.2 ps in run 10.

4. Gate-level runs of the top
=============================

Every gate-level run of the top failed on ``hunt_counter.a_group_frame`` at
51,059 ns. Nothing was wrong in either netlist. The group word clocks
start only when the bench releases the groups, at about 51 us, and each
group's reset synchronizer keeps its random start value over the first two
edges, while the bench had turned the assertions on once the PLL clocks had
reset the core. The RTL bench failed the same way when started from the
gate-level runs' values (``+verilator+rand+reset+1`` and ``+2``). Behind it,
a capture beat was taken in the first cycle of the power-on reset from a
``cap_valid`` that started at 1.

The bench now holds the assertions off again until every group clock has
had two edges, and takes no capture beat before the core reset has acted.
On copies of both top netlists all 12 tests from four starts each then ran
clean to 52.2 us, and the RTL runs from zero start were unchanged.

5. IR drop and the memories' power
==================================

Sign-off adds ``power.macro_mw`` to each memory's own Liberty power. The
platform's view of ``fakeregfile_32x46`` carries 1.345 pJ on each edge of
each clock pin, so each of the 16 deskew memories counts 6.19 mW from
Liberty and 7.39 mW in all, against the 1.2 mW that the specification
assumes. The top's 156.1 mW of run 10 held 118.2 mW of deskew memories.

``make ir-final`` solves the routed top's grid with the sign-off run's
cell powers and each memory at its ``macro_mw`` alone. Counted as sign-off
counts them it gives 6.79% and 6.81% on run 10, within 0.2 points of
sign-off's 6.97% and 7.03%, with the same worst instances. At the
specification's powers (44.4 mW) it gave 2.62% on VDD and 2.02% on VSS,
and the worst VDD drop lay on one row beside the deskew row, between the
placement halo of 1.08 um and the memory grid's halo of 2 um, whose rails
had no via to the straps over their length. The memory grids now use the
placement halo.

6. Result
=========

The sign-off runs of run 10 and run 14 compare as follows. Run 14's
database was signed off three times: by ``make signoff``, again with the
pending list brought up to date (SIGNOFF FAIL only on ``record``, since
``runs/signoff.csv`` then held no row of the top), and once more with
``--record``, which gave SIGNOFF OPEN and wrote the top's figures.

=====================================  =====================  =====================
Item                                   Run 10                 Run 14
=====================================  =====================  =====================
Setup, SS                              -19.5 ps, 10 ends      +1.6 ps
Hold, FF                               -26.2 ps, 184 ends     -13.2 ps, 6 ends
Hold, TT                               -21.6 ps               -2.5 ps (shift)
Routing markers                        22,590 in 3 tiles      1
Deck DRC                               20,552 markers         clean
GDS against the database               13 pieces missing      clean
Gate-level runs                        all fail               pass
Port skew                              52.5 ps (44.4 limit)   pass
Clock slew, TT                         pass                   169.7 ps (60 limit)
Data slew, SS                          5 pins, 394.7 ps       11 pins, 372.7 ps
IR drop (sign-off's memory power)      6.97% / 7.03%          6.96% / 7.02%
IR drop (the specification's power)    2.62% / 2.02%          1.31% / 1.30%
=====================================  =====================  =====================

The new clock slew miss comes from one register leaf of the pattern
memory's gated clock. The tree builder clustered its sinks over up to
50 um, and ten ``pattern_data`` registers at its far end see 170 ps::

    fail slew/fast/TT: 169.73 ps (at most 60), u_pattern_memory.pattern_data[101]_reg/CLK; 40 of 6051 pins over

The same leaf clocks the capture side of the worst hold path. Flat timing
across the hierarchy gives -36.2 ps of setup at SS in ``fast`` on 29
endpoints where the partition's timing view gives +1.6 ps, and in
``shift`` the paths through the partitions' scan inputs meet (setup
+1.81 ns, hold +99 ps at SS and +45.8 ps at FF). The worst of its other
``shift`` hold misses (-92.1 ps at SS, 512 endpoints) end on the D pins of
partition scan flops fed from the group data ports, which shift does not
capture. The rest of the list was not sorted by pin, and no check of the
project separates D from SI yet. The flat setup misses run from the
partitions into ``u_register_file`` and ``u_align.u_correlator``.

Not done in this pass: a tree with tighter leaf clusters, a second hold
ECO, and a slew repair on the routed top. Each needs another detailed
route of the top, which took over an hour on six threads.
