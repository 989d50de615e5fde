=====================================
Closing the top, pass four
=====================================

1. Clock wires through the ECO route
====================================

Run 18's ECO routed every net of the top again, clock nets included, and
the new clock routes moved register clocks by up to 74 ps. The ECO route
now destroys only the signal nets' wires. A clock net keeps its wires
unless it reaches a pin of a cell that the ECO changed, and the detailed
router leaves a net with wires alone in its first three passes. Each hold
cell is placed at its endpoint pin, since a memory's origin lies far from
its address pins. The hold margin went from 15 to 20 ps, wider than the
18.2 ps by which run 14's new route moved the worst endpoint.

Run 19 is this ECO on run 17's routed top (``make eco views`` at
2a8f7d0). It kept the wires of 613 of the 622 clock nets and routed
35,617 nets again in 69 minutes, with no violation at the end::

    ECO: 2676 hold cells in fast, 0 endpoints held by the setup guard
    ECO: 613 clock nets keep their wires, 35617 nets lose theirs
    [INFO DRT-0199]   Number of violations = 0.

The wider margin took 2,676 hold cells where run 18 took 495 at 15 ps.
The sign-off figures of the two runs, both on run 17's routed top:

===============================  ============================  ============================
Sign-off figure                  Run 18 (every net rerouted)   Run 19 (clock wires kept)
===============================  ============================  ============================
Setup, SS, ``fast``              -43.7 ps, 206 endpoints       -11.4 ps, 7 endpoints
Hold, FF                         -49.4 ps, 121 endpoints       -2.8 ps in ``shift``, 3
``core_clk`` port skew           88.6 ps (limit 44.4 ps)       met
Clock slew, TT                   62.1 ps on 2 pins             met
Data slew, SS                    583.5 ps on 2 hold cells      342.1 ps on ``_25571_/A``
Load                             25.1 fF on 1 hold cell        met
===============================  ============================  ============================

2. Incremental pass
===================

Run 19's last misses were small, and a second full route would have moved
every signal wire again. ``make eco-incremental`` works on the ECO's own
routed database, timed by the parasitics of the sign-off run on it. It
upsizes drivers of pins over 300 ps, swaps thresholds on paths within
10 ps, adds hold cells at a 5 ps margin, legalizes only the cells that it
changed and routes only the nets on their pins. Every other wire stays.

Two first attempts were stopped before their route ended. The flow's own
timing in ``shift`` found no endpoint near the margin, while sign-off had
``axi_wdata[0]`` to ``u_axi_slave.w_data[0]_reg/D`` at -2.8 ps. OpenSTA
passes no edge through a clock gate whose enable is held at 1, so the flow
leaves the registers behind the AXI clock gate untimed in ``shift``, and
sign-off times them. Reading the sign-off run's own effective SDC did not
help, and it timed the partitions' ``des_data`` inputs at -78.9 ps in
``fast``, where sign-off meets. The pass therefore keeps the project's
constraints and also takes every endpoint that the sign-off run's hold
report gives within the margin.

Run 21 is this pass on run 19 (``make eco-incremental views`` at
173e28f). It upsized 5 drivers, made 65 threshold swaps and put 5 hold
cells in ``shift`` from the sign-off report. Only 25 nets lost their
wires, and the router went from 294 violations through 118, 113 and 4 to
none in 30 minutes::

    ECO: 10 cells to legalize
    ECO: 38881 nets keep their wires, 25 nets lose theirs
    [INFO DRT-0199]   Number of violations = 0.

Its sign-off run meets setup with 0.0 ps to spare at SS in ``fast`` and
hold with 0.4 ps at FF in ``shift``, and passes slew, load, fanout,
clock slew, port skew, routing, DRC, the GDS trace, the gate-level runs
and the mutant check. The flow's setup figure before the pass equalled
sign-off's (-11.4 ps, -20.8 ps in all).

3. Clean rebuild
================

Run 20 is ``make signoff`` from a clean clone at 2a8f7d0, which took
3 hours 57 minutes. It rebuilt the partition, which signed off again
(SIGNOFF PASS), and the top from synthesis to the ECO's new route and
sign-off, then ran the project checks. Its top gave the same sign-off
figures as run 19 to the last digit (setup -11.421 ps, hold -2.829 ps,
the same two slew pins), so the flow repeats exactly at six threads from
a clean checkout. The top's verdict was SIGNOFF FAIL, since the pending
list of that commit still held run 18's rows for load, clock slew and port
skew, which no longer failed. Flat timing gave -11.4 ps of setup on 7
endpoints, as sign-off did, and the clock report, scan shift, four-state,
targets and hand-off constraint checks ran. That commit had no incremental
pass, so run 20 ends at run 19's state.

4. Lock after an underflow
==========================

The interface specification said that the lanes keep their lock after a
FIFO underflow. Reading the read control had suggested that an overflow
and a lock loss follow, and that was never simulated. The ``errors`` run
now ends with two group clocks held while the block compares. A hold of
24 edges underflows the group's FIFO, and when the clock returns the write
side overflows it, so exactly that group's four lanes drop lock on the
tenth edge after the return. A hold of 50 edges lasts past the restart
handshake, which empties the FIFO, so every lane stays locked. Both
realign with exact counts. The specification now gives this. The bench's
twelve runs passed with it in sign-off's ``bench`` and ``gatesim`` checks
of run 21 and of the partition's run 22 (SIGNOFF PASS). A first version
of this phase expected every underflow to drop lock, a rule that the
specification does not have, and failed on the long hold; it was not
kept.

5. Not done or not checked
==========================

* Run 21's setup slack is exactly 0.0 ps, so any later change to the top
  needs timing again.
* The incremental pass takes its extra hold endpoints from the report,
  which lists only the worst paths of each group (15 in ``shift`` at FF).
  An endpoint that the report leaves out and the flow does not time would
  be missed.
* ``make signoff`` as a whole, with the incremental pass, has not been run
  from a clean checkout. Runs 19 and 21 ran its steps one at a time.
* The hold margin of 20 ps gave 2,676 hold cells, far more than the
  endpoints that missed after run 18's route; a smaller margin was not
  tried once the clock wires stayed.
