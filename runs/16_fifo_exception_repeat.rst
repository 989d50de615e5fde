==========================================
FIFO storage exception and top rebuilds
==========================================

This record covers the partition's FIFO storage exception (design review
R22), the check of what every exception covers, and the top's rebuild
that depended on the process environment (R26). It gives the census of
the endpoints that the narrowed exception brings into the checks on run
30's partition, the partition trials of runs 31, 32 and 34, and the top
trials of runs 33 and 35.

1. The storage exception
========================

Release 1.0.1 ended the partition's crossings with an exception from the
FIFO entries that named no mode and no end point::

    set fifo_entries [get_cells u_fifo.u_storage.gen_entry*.data*_reg]
    set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_entries
    set_false_path -hold -from $fifo_entries

It was meant for the read multiplexer into the ``core_clk`` output
registers, but it also replaced the setup check and removed the hold check
of every scan link that leaves an entry. Those links lie inside
``grp_clk`` in ``fast`` and ``slow`` and inside ``scan_clk`` in
``shift``. The exception now covers the entries to ``u_fifo.lane_word``
and ``u_fifo.lane_marker`` in ``fast`` and ``slow`` only (5dd0104). The
synchronizer and lock offset exceptions are limited to the rate modes in
the same commit, since in ``shift`` both of their sides run on
``scan_clk``. ``tests/flat_timing.tcl`` repeats the new form on each copy.

The census below times run 30's routed partition with the narrowed
constraints at sign-off's parasitics (``runs/probes/fifo_census.tcl``).
Each entry drives its read multiplexer and the next scan input, and in
``shift`` the 132 output registers' D pins are timed as well. Gated
registers are timed in ``shift`` with every ICG's SE set to 0.

=====  ======  =========  ==========  ===========  ===========  =====================
Mode   Corner  Endpoints  Hold fails  Worst hold   Worst setup  Skew at the worst
=====  ======  =========  ==========  ===========  ===========  =====================
fast   SS      1,056      1           -1.1 ps      +329.9 ps    +54.7 ps
fast   FF      1,056      278         -11.2 ps     \-           +33.1 ps
slow   SS      1,056      1           -1.1 ps      +495.5 ps    +54.7 ps
slow   FF      1,056      278         -11.2 ps     \-           +33.1 ps
shift  SS      1,188      1           -1.1 ps      +1926.1 ps   +60.7 ps
shift  FF      1,188      278         -11.2 ps     \-           +35.6 ps
=====  ======  =========  ==========  ===========  ===========  =====================

In every mode 1,052 endpoints are entry SI pins and 4 are the D pins of
the lockups at the chains' ends of the storage, and the D pins of the
output registers add 132 in ``shift``. Every miss is an SI pin of one
entry fed straight from another entry's QN. The worst goes from
``gen_entry[0].data[21]`` on leaf ``clknet_4_5_0_..gen_entry[0].entry_clk``
to ``gen_entry[7].data[21]`` on ``clknet_4_5_0_..gen_entry[7].entry_clk``,
and the 278 misses at FF have 19.0 to 34.9 ps between their launch and
capture leaves. The chain ran along the storage bit by bit, so 1,014 of
its 1,052 links inside the storage passed from one entry gate's leaves to
another's. The lockups, the output registers and every setup check meet.

2. Partition trials
===================

Run 31 (74a9c98) rebuilt the partition with the narrowed exception and
left the hold misses to the flow's hold stage, whose ``shift`` passes now
also time the gated registers (``time_gated_registers`` in
``flow/open.tcl``). Timing met, but the hold stage added 1,325 hold cells
to the storage's scan links, and the placed cells rose from 11,115 to
12,438 (1,836.4 um2 of cells, 63.8% in sign-off's count), outside the
58% within 3 points that sizes the partition.

Runs 32, 34, 36 and 37 start from run 31's placed partition, whose stages up
to placement have the same inputs at each of their commits. Run 32
(dde13b1) mends the cause. ``flow/scan.tcl`` now orders the units
behind each test-enabled clock gate together, gate by gate, so the chain
crosses between gates 64 times where it had crossed 1,014 times, and the
partition came back to 11,131 cells (1,741.1 um2). Sign-off failed on one
hold endpoint at FF, -1.8 ps from ``gen_lane[0].u_channel.u_search.found_multiple_reg``
on an ungated leaf into ``gen_entry[0].data[11]`` 37 ps later. The hold
stage had seen 13.2 ps there on placement parasitics, above its 12 ps
margin, and routing took 15 ps of it::

    fail hold/fast/FF: -0.001823 ns (at least 0), gen_lane[0].u_channel.u_search.found_multiple_reg/QN
         to u_fifo.u_storage.gen_entry[0].data[11]_reg/SI; 1 of 4807 endpoints miss

Run 34 (fd9360a) puts a lockup at each change of gate inside a tree of the
partition's chains (``scan(lockup_between_gates)``), as at a change of
tree, so that no link crosses between two gates' leaves in one phase. It
signed off (SIGNOFF PASS, setup +23.0 ps, hold +5.6 ps at FF), but its 83
lockups stood beside the next flop and hung there on the launching gate's
leaves, and the hold stage added 77 more cells than in run 32. Its cells
came to 1,781.6 um2, 61.3% of the core against the 61% that ``make
targets`` allows.

Run 36 (b1e7f64) sets each lockup beside the flop that launches into it
(``scan(lockup_at_launch)``, as at the top). It saved 8 hold cells against
run 34 and came to 1,774.6 um2, which ``make targets`` prints as 61.0% and
fails, just over the limit. Sign-off also found one corner-spacing marker
on M4 (``net468`` and ``net641`` at 20.565, 61.572 um), which the router
had not reported. Each half of a lane strip's group segment passed through
every gate, so the chain entered each gate twice. In run 37 (f6d8458) each
gate's flops make one loop of their own, south on the strip's west half
and back north on its east half, and the partition has 43 lockups.

Run 37 signed off: ``SIGNOFF PASS lane_group: 27 passed``, with 11,084
cells (1,743.6 um2, 60.0% of the core in ``make targets``), 1,282 hold
cells inserted by the hold stage against 1,318 in run 30, no routing
marker, and ``make scan-shift`` and ``make exception-scope`` passing on
it. The table below gives sign-off's setup and hold of run 30 and run 37
by mode and corner.

======  ======  =================  =================  =================
Mode    Run     SS                 TT                 FF
======  ======  =================  =================  =================
fast    30      +23.3 / +25.6 ps   +149.2 / +16.2 ps  +199.9 / +8.7 ps
fast    37      +27.2 / +31.9 ps   +142.4 / +15.2 ps  +195.1 / +6.2 ps
slow    30      +189.0 / +25.6 ps  +279.5 / +16.2 ps  +330.3 / +8.7 ps
slow    37      +178.6 / +31.9 ps  +272.8 / +15.2 ps  +325.4 / +6.2 ps
shift   30      +363.4 / +25.6 ps  +530.1 / +16.2 ps  +618.9 / +8.7 ps
shift   37      +832.4 / +31.9 ps  +847.2 / +15.2 ps  +854.3 / +6.2 ps
======  ======  =================  =================  =================

Sign-off gives one count of excepted endpoints for the level: 7,374 of
14,991 timed endpoints in run 30, and 694 of 15,108 in run 37. ``shift``
gained most setup margin, since its worst paths had been the 880 ps bounds
of the synchronizer exceptions, which no longer apply there. Hold at FF
lost 2.5 ps.

3. Exceptions by clock
======================

``make exception-scope`` reads each level's constraints in every mode on
a placed or routed database. It reads each mode once to list its
exceptions with their file and line, then once for each exception with
that exception left out, and lists the launch and capture clocks and the
endpoints of the paths that match it. An exception fails when it covers a
path inside one clock or between two clocks of one source (generated
clocks are followed to their master), unless the comment above it names
an assertion that exists in the sources or a proof target. It also fails
when its objects are empty, when it covers no path, or when it cannot be
matched to its line. ``make exception-scope-selftest`` runs it on the bad
case ``tests/cases/exception_scope/lane_group_fast.sdc``.

On run 30's routed partition with release 1.0.1's constraints it failed
10 items of 24: the storage exception covers 1,056 ``grp_clk`` to
``grp_clk`` endpoints in ``fast`` and ``slow``, and in ``shift`` the
storage (1,188), synchronizer (20) and lock offset (20) exceptions cover
``scan_clk`` to ``scan_clk``. With the current constraints it passes, 18
exceptions in the three modes.

On run 30's top it failed four exceptions of 25, the clock control's
synchronizer bounds. In a rate mode ``core_clk`` is generated from the
running PLL, so the bound on every first stage also covered ``core_clk``
to ``clk_a`` in ``fast`` and ``clk_b`` to and from ``core_clk`` in
``slow``. Only the crossings with the idle PLL's clock are now excepted
there (cc6364a), and the top passes with 29 exceptions. The newly timed
paths meet setup by 518 ps or more on run 30's top and miss hold at FF by
109.4 ps (``select_slow`` into ``u_sync_a``, ``fast``) and 280.9 ps
(``enable_b`` into ``u_sync_status``, ``slow``), so the hold stage gains
a ``slow:FF`` pass and the ECO a ``slow`` session.

4. A top that followed its environment
======================================

From run 30's placed top, the scan stage run with the flow's variables
alone in one folder wrote a database 44 bytes off the one it wrote under
make's variables in another, with the same DEF, and the cts stage then
built another tree::

    balance: round 11  5931 sinks  arrivals 494.9 to 572.9 ps
    balance: 39 delay buffers removed, 281 added

where run 30 gave 580.4 ps, 38 and 281, and 60 clock drivers were
upsized where run 30 upsized 76. The scan stage destroyed the tie cells
left without a load in the order of their nets' handles, which sort by
address. The order of destruction sets the ids that the cts stage reuses,
and the tree builder and the balancing walk instances by id. The nets are
now taken by name (2b0dd5f), and the ECO's list of resized cells, which
sorted handles the same way, is sorted by name too. The other sorts in
the flow's scripts sort names or numbers.

``make repeat-check`` copies the placed top into two folders of different
depth and runs scan and cts in each, once with the flow's variables alone
and once with make's variables, a 2,048-character variable and malloc
mapping every block of 4 kB or more on its own, which reverses the address
order of later blocks. It compares the two databases byte for byte, a dump
of their instances and nets in storage order (``tests/repeat_dump.tcl``)
and the logs. Run on run 30's placed top with release 1.0.1's flow it
failed::

    scan: databases differ in 44 bytes
    scan: content equal (63601 lines)
    cts: databases differ in 8395509 bytes
    cts: content differs in 4694 lines, first ones:
    repeat-check: FAIL: the two runs built different databases

With the flow at 74a9c98 it passed, each database equal and the balancing
at 498.4 to 580.4 ps with 38 buffers removed and 285 added in both. At
b1e7f64, whose top scan code is that of the release, it passed again
(498.3 to 580.3 ps, 38 removed and 272 added). Three
single scan runs of release 1.0.1's flow with malloc thresholds of 4, 32
and 128 kB wrote three different databases, and the mended flow at 4 kB
wrote the same one as under make's variables. ``make stage-hashes``
writes the SHA-256 of every stage's output of both levels
(``tests/stage_hashes.sh``), and both targets now run among ``make
signoff``'s project checks. The GDS files carry their date and differ
between runs of the same layout.

5. Top trials
=============

Each top trial rebuilds the top from its floorplan, since the partition's
views change with it. Run 33 built the top at dde13b1 on run 32's
partition, and run 35 at cc6364a on run 34's. Both were stopped in
detailed routing once the partition changed again. Run 38 builds it at
f6d8458 on run 37's partition, which is the flow and partition of the
coming release. The table gives each at global route, ``fast`` at SS for
setup and FF for hold, with the hold stage's cells in its first pass.

=====  ========  ===========  ========  ==========  ========================================
Run    Commit    Setup        Hold      Hold cells  Worst setup path
=====  ========  ===========  ========  ==========  ========================================
30     c1f0765   -0.2 ps      +16.9 ps  1,955       \-
33     dde13b1   -33.1 ps     +18.3 ps  2,563       ``cap_ready`` to the head clock gate
35     cc6364a   -44.7 ps     +18.6 ps  160         ``cap_ready`` to the head clock gate
38     f6d8458   -4.7 ps      +15.1 ps  1,876       ``pattern_word[1]`` to ``response_rdata[11]``
=====  ========  ===========  ========  ==========  ========================================

Run 38 routed in about an hour with no marker from the router. Sign-off's
timing of its routed top before the ECO (``signoff run --only
parasitics,slack``) gives setup -69.3 ps at SS in ``fast`` (132 endpoints,
1.5 ns in all, worst ``u_pattern_memory.pattern_data[357]`` to
``u_error_compare.errored_quad[7]``) and hold -23.3 ps at FF in every mode
(15 endpoints, worst ``u_capture_stream.g_entry[1].stored[63]`` to the scan
input of ``u_pattern_memory.pattern_data[206]``). Run 30's top gave -77.4
ps and -18.1 ps at the same point, which its ECO closed to +5.2 ps and
+6.0 ps. Run 38's ECO took 477 cells to SLVT, upsized 53 drivers for slew
and split one clock leaf, after which its own timing on sign-off's
parasitics gave +6.9 ps of setup (run 30's ECO: 451 swaps, +11.0 ps), and
it added 48 hold cells in ``fast`` and none in ``slow`` or ``shift``. After
its route, sign-off (``--only parasitics,slack,electrical``) gave setup
-58.1 ps at SS in ``fast`` (9 endpoints, 0.19 ns in all), hold +1.1 ps at
FF and five pins over the slew limit (worst 364.7 ps against 320 ps), where
run 30 gave +4.8 ps, +3.9 ps and no slew miss at that point::

    fail setup/fast/SS: -0.058071 ns (at least 0), u_pattern_memory.pattern_data[321]_reg/QN
         to u_error_compare.error_partial[162]_reg/D; 9 of 13908 endpoints miss

The worst path is launched late: ``clkbuf_leaf_1_core_clk``, a BUFx8 with
seven clock gates on 42.1 fF, has 80.7 ps of slew and 97.8 ps of delay, and
the pattern memory's data registers below it come at 601.6 ps. That leaf
had the same slew (80.6 ps) before the ECO, so the ECO's route did not
make it late. What moved was the data net: the QN net of
``pattern_data[321]`` carried 11.7 fF in the sign-off parasitics before the
ECO and 21.7 fF after its route, which routes every signal net again, and
its SDFHx1 then gave 304.6 ps of slew and 165.2 ps of delay. The
incremental pass made 40 threshold swaps, 6 slew upsizes (that flop among
them) and 1 hold cell, after which its own timing on that run's parasitics
gave -1.7 ps of setup at one endpoint, a partition output
(``u_group3/lane_valid[3]``) into the correlator's ``max_delay[2]``, whose
cells were all SLVT already.

The session that started the incremental pass's route ended during it.
The route was run again outside make from the pass's saved database, with
the commands of ``make eco-incremental``, followed by the GDS, the views
and the full sign-off run of ``make signoff-thrasher_ed``. It gave
``SIGNOFF FAIL``::

    fail setup/fast/SS: -0.003116 ns (at least 0), u_pattern_memory.pattern_data[235]_reg/QN
         to u_error_compare.errored_quad[4]_reg/D; 2 of 13908 endpoints miss, by 0.005926 ns in all
    fail slew/fast/SS: 1 pins over; worst scan_lockup_7_11/D 0.3258 ns (at most 0.32)

Hold came to +1.8 ps at FF, and every other check but IR (open, with its
``tool:`` reason) and the record figures passed. Two causes:

- ``errored_quad[4]`` had +11.8 ps by the sign-off run before the
  incremental pass, just outside the ECO's 10 ps swap margin, so no swap
  touched it, and -3.1 ps after the pass's route. Its path still had LVT
  and RVT cells.
- ``scan_lockup_7_11`` continues top chain 7 from ``u_group1/scan_out[3]``
  at x = 78.8 um to its own column at x = 205.1 um, 137 um of wire driven
  by the partition's output. Its setup slack fell with each route (102.1,
  85.3 and 53.2 ps), and its D pin's slew came to 325.8 ps. The ECO's slew
  repair passed over it without a message, since a partition cannot be
  resized.

The table below gives setup and hold of both routed tops before the ECO,
by mode and corner.

=====  ======  =================  =================  =================
Mode   Run     SS                 TT                 FF
=====  ======  =================  =================  =================
fast   30      -77.4 / +19.7 ps   +161.2 / -0.9 ps   +217.1 / -18.1 ps
fast   38      -69.3 / -0.9 ps    +139.9 / -12.9 ps  +198.6 / -23.3 ps
slow   30      +233.9 / +19.7 ps  +327.7 / -0.9 ps   +383.6 / -18.1 ps
slow   38      +233.9 / -0.9 ps   +328.1 / -12.9 ps  +384.2 / -23.3 ps
shift  30      +35.6 / +17.4 ps   +245.2 / -0.9 ps   +362.3 / -18.1 ps
shift  38      +40.3 / -0.9 ps    +311.9 / -12.9 ps  +420.5 / -23.3 ps
=====  ======  =================  =================  =================

In runs 33 and 35 the capture stream's head clock gate sat early on the
tree. Its input port ``cap_ready`` has 400 ps outside the block from the
mean register arrival, and its enable is checked at the gate's clock pin.
That pin had 407.1 ps of clock delay in run 30, behind three of the tree
builder's delay buffers, and 329.2 ps in run 35 with none, while the path
from the port's buffer to the enable was 26 ps faster (164.0 against
190.4 ps, both at global route). Run 38's tree builder again gave the gate a later
clock, and the path does not come near the worst.

In run 35 the first hold pass (``fast`` at FF) stopped after 160 cells
with ``RSZ-0064`` (unable to repair all hold checks within margin), at
-40.7 ps, and the ``slow`` pass that follows it mended the rest (47 cells),
so global route met hold. Run 38's first pass inserted 1,876 cells without
that warning. The cause in run 35 was not traced.

A hold census of run 33's tree stage (``make hold-census``, ``fast`` at
FF) puts most of its increase over run 30 in ``u_align`` to
``u_error_compare`` D pins (510 endpoints under the margin against 322),
which follows the new tree and placement rather than the scan change.

6. The ECO after run 38, and runs 39 and 40
===========================================

Three changes to the ECO answer run 38's misses (341ae9e to 781f9ee):

- Timing upsizes (``eco_upsize_paths``). Where the swaps leave a path
  within 5 ps, its data cells with a stronger master are tried by the
  length of their stage, up to four a path, and the first whose upsize
  makes the endpoint better without making the worst slack worse is kept.
  The first version upsized the longest stage outright; in run 40's first
  ECO session it took the correlator path's OR4x1 to OR4x2 and the worst
  slack fell from 6.9 to 5.9 ps, since the stronger cell loads the stage
  before it, so each candidate is now tried.
- Buffers on partition-driven nets (``eco_buffer_block_net``). A net that
  a partition output drives over the slew target takes a BUFx6f at the
  partition's pin, since a partition cannot be resized. The slew repair
  had passed over such nets without a message.
- The incremental pass swaps to 20 ps in place of 10 ps. Swaps keep every
  footprint and wire, so they cost the pass's route nothing.

Run 39 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone at
ef2a9c8, whose flow is f6d8458's, into an empty build folder, a repeat of
runs 37 and 38 in another folder and under one make call. Its top reached
the ECO after 2 hours. Every stage output compared has the md5 of run
38's: the top's ``synth.v`` and the databases of floorplan, place, scan,
cts, groute and route, ``finish.def`` and ``finish.v``, and the
partition's ``final.odb`` and Liberty models. Its sign-off run after the
ECO's route gave run 38's figures to the digit (-58.1 ps, 9 endpoints,
five slew pins, worst 364.7 ps). Its finished top, after the incremental
pass, has run 38's md5 for ``final.def``, ``final.v``, ``eco_cells.txt`` and
``eco_incremental_cells.txt``, and its full sign-off run gave run 38's
``SIGNOFF FAIL`` (setup -3.1 ps, the slew pin at 325.8 ps), while its
partition gave SIGNOFF PASS as run 37's did. Run 38's partition and top
had been built by separate make calls in their trial clone, and its
incremental route was run outside make, so the build repeated across
folder, environment and way of calling. Among its project checks ``make
flat-timing`` failed at SS in ``fast`` (2 endpoints, as sign-off) and
``make clock-report`` failed at SS in every mode, which was not traced;
``make signoff`` exited with status 2. Its hand-off targets were stopped,
since the top had failed.

Run 40 takes run 38's finished top (a copy of its build folder) through
the ECO at 781f9ee, its sign-off timing, the incremental pass and the full
sign-off run. The stages ran outside make, with the commands of ``make
signoff-thrasher_ed``, since the new settings change the stamps of every
top stage and make would have built the top again. It took three starts.
The first, whose ECO session ran at 341ae9e, was ended by the kernel's
out-of-memory killer in the ECO's route, beside two other top routes. The
second, at 68f423c, was stopped in the ECO's route when the partition-net
buffers and the new swap margin came in, and the third ran from the start
at 781f9ee.
The run's script first gave the incremental hold sessions the sign-off
timing folder in the wrong argument, so they stopped with an error before
any change, and they were run again from the pass's saved database.

- ECO: 54 slew repairs (one of them a buffer on ``group_scan_out[5]``), one
  clock leaf split, 477 swaps and no timing upsize (no candidate helped
  the one path within 5 ps). Own timing +6.9 ps. 48 hold cells in
  ``fast``, none in ``slow`` or ``shift``.
- After its route, by sign-off: setup -18.8 ps at SS (3 endpoints, worst
  ``pattern_data[321]`` to ``error_partial[162]``), hold -0.5 ps at FF,
  three slew pins (worst 341.8 ps). Run 38 had -58.1 ps at that point; the
  ECO's route routes every signal net again, so one more buffer gives
  another route.
- Incremental pass: 5 slew upsizes, 102 swaps, no timing upsize, own timing
  +20.3 ps; 3 hold cells in each of the three modes.
- Final sign-off: every check passes but IR (open, with its ``tool:``
  reason), the record figures (the run was not recorded) and ``levels``,
  which failed because the trial's build folder had been copied without
  the partition's sign-off folder. With run 38's partition sign-off folder
  copied in, ``signoff run --only levels`` passed.

=====  =================  =================  =================
Mode   SS                 TT                 FF
=====  =================  =================  =================
fast   +19.9 / +26.1 ps   +141.5 / +16.8 ps  +200.4 / +7.1 ps
slow   +230.0 / +26.1 ps  +329.1 / +16.8 ps  +387.4 / +7.6 ps
shift  +45.8 / +26.1 ps   +312.5 / +16.8 ps  +420.9 / +7.6 ps
=====  =================  =================  =================

The table gives run 40's final setup and hold. Clock slew was 52.7 ps at
TT, sign-off's IR 6.98% and 6.99%, and power 152.7 mW. Release 1.0.1 had
+5.2 ps and +6.0 ps. Run 40 is a trial on a copied build, so it is not the
release run, which must be a clean ``make signoff`` at the release commit.

7. core_clk insertion over its limit, runs 41 to 44
===================================================

``make clock-report`` failed at SS in every mode on run 39's top
(core_clk at 626.8 ps from ``clk_a`` with 120.4 ps of skew), and the same
script on run 40's finished top (by hand, not through make) gave core_clk
from ``clk_a`` at 627.1 ps against the 590 ps insertion limit and 118.3
ps of skew against 100 ps (``fast``), 628.9 ps from ``clk_b``
(``slow``), and 118.3 ps of ``scan_clk`` skew in ``shift``. Release 1.0.1's top (run 30) had 577.6 ps and 77.6 ps. The
clock report now lists the latest sinks of each row with
``CLOCK_LATEST=N``, and ``runs/probes/clock_launch.tcl`` gives a
register's late clock path stage by stage.

- The latest sinks are pattern memory registers (``pattern_data``). Four
  of them, at 627 ps, sit behind the ECO's clock split buffer
  (``eco_clock_split_0``, for 66.2 ps of slew at the end of their leaf),
  which added some 20 ps. By the pre-ECO sign-off parasitics the latest
  sink was at 607.2 ps, so the tree itself was over the limit before the
  ECO.
- Their path passes ``clkbuf_leaf_1_core_clk``, a BUFx8 whose net carries
  the pattern memory's two clock gates and the delay chains of the four
  pattern memories' clock buffers, 41 fF over some 100 um, with 160 ps of
  slew at its farthest load on placement parasitics. Its stage took 98 ps
  routed where placement parasitics gave 61 ps. The tree stage sizes clock
  drivers by the slew at their loads before the balancing, and the
  balancing takes delay buffers out, whose loads go to the driver above.
  That leaf was never sized.
- The balancing holds the latest sink at 580 ps on placement parasitics.
  Routed, by sign-off's parasitics at SS, the latest sink came 3 ps
  earlier than that in run 30's final top and 28 ps later in run 38's
  top before the ECO.

Two changes follow. The clock drivers are sized again at the end of each
balancing round, at most two sizes a driver in the stage (c096b69), and
the balancing holds the latest sink at 560 ps, 30 ps under the limit
(2bd314e).

Run 42 takes run 40's top (run 38's, through the scan stage) from its
tree stage at c096b69, outside make on a copy of its build folder, since
``flow/cts.tcl`` is an input of the partition's stamps as well. The leaf
above went over the target in the fourth balancing round and took two
sizes, to BUFx16f, and the balancing ended at 495.3 to 579.1 ps (18 delay
buffers removed, 292 added). Global route: setup -1.2 ps, hold +20.8 ps.
The pre-ECO sign-off run gave setup -46.7 ps at SS (63 endpoints) and hold
-23.0 ps at FF (21 endpoints), and the clock report on its finished top
with those parasitics gave core_clk at 595.3 ps and 87.4 ps of skew
(``fast``, SS): still over the limit, again at pattern memory registers,
16 ps after the balancing's figure. Above the leaf, the net of the delay
buffer that drives it carried 36 fF, 22 fF of it coupling to neighbouring
wires, which the placement estimate does not give apart. Run 42's ECO made
55 slew repairs, split one crossbar leaf (82.0 ps) and no pattern memory
leaf, and swapped 166 cells; the run was stopped in the ECO's route to
free memory for run 43.

Run 43 repeats run 42 with the balancing held at 560 ps. The balancing
ended at 495.3 to 558.0 ps (29 delay buffers removed, 197 added). Global
route: setup +0.6 ps, hold +16.0 ps. The pre-ECO sign-off run gave setup
-104.5 ps at SS (57 endpoints, worst ``pattern_data[344]`` to
``error_partial[174]``) and hold -9.8 ps at FF (one endpoint). The clock
report on its finished top with those parasitics (``fast``, SS): core_clk
at 585.7 ps, under the limit, with 101.4 ps of skew, over it by 1.4 ps;
``slow`` 589.1 ps, and the same skew in every mode. The latest sinks are
again pattern memory registers, 27.7 ps after the balancing's figure, and
the earliest are the four pattern memories (484.3 to 497.0 ps), which the
ECO pads when they are earlier than 498 ps. The pattern memory's late
registers also launch the worst setup paths, so the same lateness costs
setup.

Run 43's ECO padded the four memories and split the pattern memory leaf
above four registers with 90.9 ps of slew at their pins, which would put
them a stage later, as in run 40. So the ECO now gives such a group a
clone of the leaf's driver on the net above the leaf where the group's
latest sink arrives after ``eco(clock_clone_after)``, 560 ps by the ECO's
own timing (ba68d5b). Run 44 runs the ECO with that change on run
43's finished top and its pre-ECO parasitics: the group (latest at 565.2
ps) took ``eco_clock_clone_0``; the other repairs were those of run 43's
ECO (63 slew repairs, four memory pads, 355 swaps, no timing upsize).
Run 43's own ECO, with the split, came to setup -14.5 ps at SS (8
endpoints) and hold +4.2 ps at FF after its route.
After the ECO's route, run 44's sign-off run gave setup -9.8 ps at SS (10
endpoints, worst ``pattern_data[464]`` to ``error_partial[234]``), hold
and electrical passing. The clock report on that database with the same
parasitics gave core_clk at 591.0 ps (``fast``) and 594.2 ps (``slow``),
still over the 590 ps limit by 1.0 and 4.2 ps, with 94.4 ps of skew, now
within its limit, and the latest sinks again pattern memory registers, 5
ps later than before the ECO: the ECO's route lays the signal nets around
the clock wires anew. Run 44's incremental pass and full sign-off run, and
run 43's (with the split), were still running when this record was
written, and their results are not recorded here. So the three changes
bring the skew within its limit and the insertion to within 5 ps of it,
but they do not yet meet the insertion limit.

Run 41 is a clean ``make signoff SIGNOFF_FLAGS=--record`` from a fresh
clone at 2949a99 into an empty build folder, the flow of run 40. Its
partition's ``final.odb`` has the md5 of run 37's, and its top's
``final.def`` and ``final.v`` those of run 40's, and sign-off gave SIGNOFF PASS on the partition and
``SIGNOFF OPEN thrasher_ed (not signed off): 28 passed; open: ir`` on the
top, with setup +19.9 ps at SS and hold +7.1 ps at FF, as run 40. Its
power figure was 156.4 mW where run 40's was 152.7 mW on the same layout;
that difference was not traced. Its project checks passed but for two: ``make
clock-report`` failed at SS in every mode with run 40's figures (627.1
ps, 118.3 ps of skew), and ``make flat-timing`` failed hold at FF in
``shift`` at 7 ``cap_data`` output ports (worst -6.6 ps), where sign-off's
hold at FF in ``shift`` passed; that miss was not traced. Four-state,
targets, scan shift at both levels, the hand-off constraint checks, the
exception scope at both levels, ``make repeat-check`` and ``make
stage-hashes`` passed. ``make signoff`` exited with status 2 after 4 hours
42 minutes on six threads, beside trial runs 42 to 44 for most of it.
``make handoff HANDOFF_RUN=41``, ``make handoff-timing`` (every figure
within 0.5 ps of sign-off, largest difference 0.000 ps) and ``make
handoff-selftest`` then passed on its folder. Run 41 is not a release run,
since its top fails the clock report, and ``signoff run --release`` was not
run on it.

8. Not done
===========

- The partition's chains were not ordered entry by entry inside a gate
  group, and no other lockup placement was tried.
- Release 1.0.2's run, a clean ``make signoff`` at the release commit, was
  not made. Run 41 is such a run at 2949a99, but its top fails ``make
  clock-report``, and the changes after it (c096b69, 2bd314e, ba68d5b)
  have not been through the full sign-off run or a clean build.
- ``make flat-timing`` failed hold at FF in ``shift`` at 7 ``cap_data``
  output ports on run 41's top (worst -6.6 ps), where sign-off's hold at
  FF passed. Run 40's top, the same layout, was never given the project
  checks, and the cause was not traced.
- Run 41's power figure (156.4 mW) differs from run 40's (152.7 mW) on the
  same layout, and the cause was not traced.
- The routed clock nets above the pattern memory come out 16 to 28 ps
  later than the placement estimate, and one net above it carries 22 of
  its 36 fF as coupling. Clock nets have no NDR or shielding; the 560 ps balancing target covers the gap
  with 30 ps of room, which is not shown to hold on other layouts.
- Run 43's pre-ECO setup (-104.5 ps) is worse than run 38's (-69.3 ps),
  since the late pattern memory registers launch the worst paths.
- The ECO's route routes every signal net again, and moved the worst
  setup by 25 to 65 ps in runs 38 and 40. The incremental pass then closes
  what that leaves, in one pass. A design that needs two passes does not
  close in ``make signoff``.
- The timing upsizes found no candidate in either pass of run 40, so they
  are not shown to help on the top. They were run only on the partition's
  database with a 60 ps margin (six cells kept).
- Hold after the incremental pass is thin: +1.8 ps in run 38 and +7.1 ps
  in run 40, both at FF.
- ``make repeat-check`` runs the top's scan and cts stages only. The
  partition's stages and the top's later stages were compared between run
  29 and run 30 by hash, not under a second environment.
- The census of section 1 reads pin slack, not path ends. A path search
  from the 1,056 entries in ``shift`` did not end within 15 minutes.
