=====================================
Closing the top, pass seven
=====================================

This record covers the cause of run 27's setup and port-skew failures, the
change to the ECO's clock steps that answers it, a trial of the new ECO on
run 26's finished top (run 28), and ``make signoff`` from a clean clone at
6e3c7cb (run 29).

1. Cause in run 27
==================

Run 27's ECO upsized two crossbar leaves, ``clkbuf_leaf_85_core_clk_regs``
(BUFx8 to BUFx16f) and ``clkbuf_leaf_105_core_clk_regs`` (BUFx16f to
BUFx24), and moved ten of leaf 105's sinks to a BUFx24 copy at their
centroid, driven from the net above. Both leaves hang on
``clknet_3_5__leaf_core_clk_regs``, a BUFx24 net of 17 loads across about
100 um. A resized or added cell is legalized, and the ECO's route takes the
wires off every net on its pins, so that net was routed again among all the
signal nets. The table below gives it at SS on sign-off's parasitics before
the ECO (run 26) and after it (run 27).

====================================  ================  ================
Net above the crossbar leaves         Run 26            Run 27
====================================  ================  ================
total capacitance                     32.0 fF           42.2 fF
slew at its loads                     61.3 to 95.4 ps   166.8 to 222.5 ps
arrival at leaf 106 to 108 inputs     490.1 to 492.1    536.5 to 538.3
====================================  ================  ================

The leaves on its far side (103 to 108) came out 40 to 47 ps late, those
near its driver (82, 91 to 95) 2 to 3 ps. The capture stream's pointer
registers on leaf 106 are among the late ones, which is run 27's port-skew
failure. Its setup failure (``lane_error[1]`` to ``dropped_count[15]``,
-14.6 ps) was not traced to a leaf here. A third more capacitance would not
by itself be expected to give two to three times the slew, so the new
route of the net is taken to be the larger part, though the two were not
measured apart.

2. Change
=========

The ECO no longer resizes a cell of the tree (6e3c7cb, with b1a6fbf). It
only adds buffers on leaf nets, so the driver and the net above keep their
wires, and only the leaf net and the new buffer's net are routed again:

- A leaf net with a register, latch or macro clock pin over 62 ps at SS
  gives the pins over that figure within 20 um of the farthest of them to
  a new buffer of the leaf's own master (a BUFx12f under a clock gate), set
  at their centroid by pin position and driven from the leaf net.
- A memory clock pin earlier than 498 ps at SS, the 590 ps insertion limit
  less the 100 ps skew limit with 8 ps in hand, takes a BUFx12f beside it.

The first version (b1a6fbf) placed a buffer at its sinks' cell origins and
padded with a BUFx4f. On run 26's top, with placement estimates on the new
nets, a pad set at a pattern memory's origin, about 15 um from its clock
pin, gave that pin 72.9 ps of wire at FF and hold at its inputs -98.8 ps,
and the BUFx4f alone gave the pin 61 ps of slew at SS. Placing by pin position
and padding with a BUFx12f, as the memories' own buffers are, gave the
pattern memories 502.0 to 510.7 ps at SS (from 485.6 to 494.5 ps), and the
worst hold at FF before the ECO's hold cells stayed at -18.1 ps, at the
error index registers, as in run 27.

3. Trial on run 26's finished top (run 28)
==========================================

Run 28 ran the ECO pass of 6e3c7cb, session by session as make runs it,
on a copy of run 26's finished database (``finish.odb``), with run 26's
sign-off parasitics. The stages before the ECO read no ECO setting, so a
clean run at 6e3c7cb rebuilds that database (section 4). It was followed by ``signoff
run --only parasitics,slack,clocks`` and ``make clock-arrivals`` on the
result. The incremental pass was not run.

The ECO padded the four pattern memories, split leaf 85 (2 sinks to a
BUFx8) and leaf 105 (9 of 10 sinks over the target to a BUFx16f), upsized
55 data drivers for slew, made 451 threshold swaps and put 328 hold cells in
``fast`` and none in ``shift``. Its route legalized 389 cells and kept the
wires of 897 clock nets.

``signoff run --only parasitics,slack,clocks`` gives PASS on all three:
setup +4.8 ps (``fast``, SS), hold +3.9 ps (FF, a pattern memory's write
data), a clock slew figure of 51.0 ps, and all 21 clock items, the capture stream's
port skew among them. ``make clock-arrivals`` at SS on its parasitics
gives the ``core_clk`` sinks from 500.0 ps to 579.0 ps (485.6 to 596.6 ps
in run 26 before the ECO). The memories lie at 500.0 ps and later, the
error compare unit at 528.2 to 579.0 ps, and the slowest clock pin has
61.5 ps at SS (``clknet_leaf_20_u_pattern_memory.data_clk``).

4. Release run (run 29)
=======================

Run 29 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone at
6e3c7cb into an empty build folder. It took 5 hours 28 minutes on six
threads and exited with status 0. The partition signed off as in run 26
(SIGNOFF PASS, setup +23.3 ps, hold +8.7 ps), and ``signoff run
--release`` on it also gives SIGNOFF PASS. The top's finished database was
identical to run 26's (``finish.v`` and ``finish.def`` have the same
md5), and its ECO pass printed the same lines as run 28's. The incremental
pass upsized 3 drivers for slew, made 43 threshold swaps and put 4 hold cells in
``fast`` and 3 in ``shift``. It added no pad and split no leaf.

The table below sets the top's sign-off runs side by side.

========================================  ===============  ===============
Figure                                    Run 27           Run 29
========================================  ===============  ===============
verdict                                   FAIL             OPEN on IR alone
setup, SS ``fast``                        -14.6 ps         +5.2 ps
hold, FF                                  +1.8 ps          +6.0 ps
capture-stream ``core_clk`` port skew     74.8 ps          26.9 ps
(44.4 ps allowed in ``fast``)
clock slew, TT (60 ps allowed)            met              50.0 ps
``core_clk`` skew, SS (100 ps)            133.7 ps         77.6 ps
``core_clk`` insertion from ``clk_a``,    613.6 ps         577.6 ps
SS (590 ps)
``axi_clk`` insertion, SS (420 ps)        296.6 ps         297.2 ps
placed cells at the top                   31,832           31,926
========================================  ===============  ===============

The sign-off verdict is ``SIGNOFF OPEN thrasher_ed (not signed off): 28
passed; open: ir``. The IR item keeps its ``tool:`` reason, with 6.96% on
VDD and 7.03% on VSS at sign-off's memory count, and ``make ir-final`` on run
29's database gives 1.31% and 1.47% with every memory at the
specification's power (44.9 mW). Every project check passed: the
four-state simulation, the scan shift of both levels, the hand-off
constraint check of both levels, the targets (SLVT 5.72% in all), flat
timing (setup +5.2 ps, hold +2.6 ps at FF) and the clock report.

The partition's ``--release`` run was made while the top was being built,
from the same clone and build folder, and the top's levels check read it.

``signoff run --release`` on the top, from the same clone and build folder
after run 29, gives ``SIGNOFF FAIL thrasher_ed (not signed off): 29 passed;
failed: ir``, because the release run accepts no open item and IR is the
only one.

5. Hand-off of run 29
=====================

``make handoff HANDOFF_RUN=29`` in run 29's clone wrote the folder (38
files in its manifest). ``make handoff-timing`` gave every sign-off figure
of the in-place timing to 0.000 ps in every mode at SS and FF, and its
wrapper check passed in ``fast`` and ``slow`` (at most 50.4 ps) but failed
at the AXI ports in ``shift`` (up to 202.2 ps against 80 ps), so the target
exited with status 2. ``make handoff-flat`` and ``make handoff-selftest``
passed.

The wrapper referred every port in ``shift`` to the scan_clk reference
register, at 546.6 ps at SS, while the standalone SDC counts the AXI
budgets in ``shift`` from ``axi_clk_out``, whose edge the model puts at
about 368 ps at SS, since the AXI registers sit behind the AXI clock gate
ahead of the balanced tree. Release 1.0.1 (commit 2c43194 for this part)
gives the wrapper a generated ``axi_clk_out`` in ``shift`` on the model's
pin and counts the AXI budgets from it. Derived with ``-divide_by 1``, that
clock followed the model's arc from the falling edge of ``scan_clk``, which
has a negative rise delay, and its edge came out at -2364 ps. With
``-edges {1 2 3}`` it follows the rising edge. ``make handoff-timing`` on run 29's
folder then passed, in ``shift`` at SS within 43.4 ps and at FF within
24.1 ps, the AXI ports within 16.5 ps except the outputs' hold (up to
43.4 ps, from the model's single latest path per output). ``make
handoff-selftest`` passed with its FF insertion at SS now also failing the
wrapper in ``shift`` (164 ports at SS).

6. The error compare unit's late leaf
=====================================

Before the ECO the latest ``core_clk`` sinks were the error compare unit's
registers under ``clknet_leaf_38_u_error_compare.mask_clk``, at 596.6 ps at
SS (run 26, whose finished top run 29 repeated). After the ECO's route they
came at 579.0 ps, though the ECO touched neither that leaf nor the nets
above it. ``runs/probes/spef_net_caps.py`` on run 29's SS SPEF before the
ECO (``signoff run --only parasitics,slack`` inside ``make signoff``) and
after it (the final sign-off run) compares the 488 clock nets in both. The
net above the leaf, ``clknet_2_3_0_u_error_compare.mask_clk``, a BUFx24
that drives ten leaf buffers, one of them 84 um away, keeps its wires
(4229.8 ohm in 57 segments in both) but falls from 31.2 fF to 25.6 fF. Its
coupling capacitance falls from 16.6 fF to 8.0 fF, and its ground
capacitance rises from 14.6 fF to 17.6 fF, because the ECO's route laid the
signal nets around it anew. ``runs/probes/clock_path.tcl`` on run 29's
``finish.odb`` and ``final.odb`` with those SPEFs, at SS in ``fast`` under
the early derate, gives 91.0 ps before and 72.2 ps after for the stage from
that BUFx24 through the wire to leaf 38's BUFx8, and the clock reaches
``u_error_compare.error_index[9]_reg`` 23.5 ps earlier (513.0 ps before,
489.5 ps after). Seven other clock nets keep their wires and move by 1.0 to
3.5 fF.

So the latest sinks of the tree depend on the signal routes beside its long
nets as much as on the tree itself. The flow's clock nets have no
non-default rule, wider spacing or shielding, and about half of that net's
capacitance was coupling. A non-default rule on the upper clock nets is
the mend that this suggests. It was not tried, and the margin of the
``core_clk`` insertion (10 to 12 ps under 590 ps at SS) rests on routes that
a later ECO may change again.
