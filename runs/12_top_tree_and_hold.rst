=====================================
Closing the top, pass five
=====================================

1. What the flow timed in shift
===============================

The kit's clock gates carry ``when : "(ENA) + (!ENA * SE)"`` on their
``CLK`` to ``GCLK`` arcs. With ``SE`` held at 1 by the case analysis of
``shift``, OpenSTA passes no edge through such an arc, so the flow left
every register behind a test-enabled gate untimed in that mode, and only
sign-off, which times with the condition removed, saw their hold. The
flow now makes a run-time copy of the SEQ libraries with the condition
blanked on those arcs alone (``flow/seq_lib.awk``), which equals sign-off's
copy byte for byte, and ``make check-placed`` reads every mode's
constraints. On run 21's routed top it gives::

    earlier kit, shift:  PLACED FAIL: thrasher_ed final shift, 5483 failed items
    run-time copy, shift:  532 partition input pins left to flat timing in shift
                           PLACED PASS: thrasher_ed final shift, 24 macros

The 532 pins are the partitions' ``des_data``, ``scan_in`` and reset
inputs. The partition's view is written in the rate modes, where its group
registers run on ``grp_clk``, and in ``shift`` the partition's test mux
gives them the ``core_clk`` port, which the view does not model. A view of
the partition written from its ``shift`` constraints was tried. It timed
those pins, but also gave every ``des_data`` pin a 94 ps hold check at
the scan flops' D pins, which ``scan_en`` keeps from capturing, and the
flow's hold stage put 3,923 cells on them, so it was not kept.

2. The AXI clock
================

In run 21 the tree builder hung the AXI gate on a leaf of the balanced
``core_clk`` tree, three buffers below the root, and the clock control
stood in the middle of the die, 125 um from the PLL pins. The AXI
registers were clocked at 534.6 ps at SS, later than most ``core_clk``
registers. Arrivals at SS on run 21's routed top (sign-off parasitics)::

    clk_a                                  0.0
    u_clock_control.u_test_mux.u_mux/Y   204.9
    clkbuf_leaf_7_core_clk/Y             342.1
    u_axi_clock.u_gate.u_icg/GCLK        416.0   (ICGx1, slew 115.6 ps)
    AXI registers                  up to 534.6

The clock control cells are now set in the rows at the west edge between
the PLL pins before placement. The first trial left the core clock mux to
drive the wire into the tree itself, which took 180 ps, so a BUFx24 beside
the mux now drives that wire and the mux keeps a short net of its own.
The AXI gate, an ICGx4, takes that net after the tree is built. Its
divider stays on the tree. The forwarded clock's branch then left the gate
ahead of the registers' tree, and the AXI inputs, which may change at the
pin's edge, missed hold at the registers by 41 ps at FF, so delay cells
now bring the ``axi_clk_out`` pin level with the latest AXI register.

The AXI registers now run about 200 ps ahead of ``core_clk``. The
register file registers the request once before it acts on it, and the
request fields' hold check moves one core cycle earlier, with the
assertion ``a_request_fields_held`` in every bench run, so that about 60
request-field endpoints need no hold cells. In ``shift`` the AXI ports
are timed against ``axi_clk_out`` at its pin, as in the rate modes,
where they had been timed against the mean ``scan_clk`` arrival at the
core registers and missed output hold by 74 ps at FF.

3. Hold by cause
================

The census (``make hold-census``) times the database of the tree stage
before any hold repair, in each mode at FF and SS, with the 15 ps margin
of the hold stage, and groups the endpoints by kind, units, clocks and
skew. In run 21 the tree stage had already repaired hold at SS (1,031
cells), so its census is of that database. At FF in ``fast``:

=================================  ======================  ======================
Endpoints under 15 ps, fast, FF    Run 21 (count, delay)   Run 23 (count, delay)
=================================  ======================  ======================
Scan inputs (SI)                   2,342, 17.0 ns          423, 2.1 ns
Memory inputs                      604, 15.5 ns            458, 7.0 ns
Flop D pins                        509, 3.7 ns             103, 0.3 ns
Output ports                       0                       15, 0.03 ns
All                                3,456, 36.2 ns          999, 9.4 ns
Untimed in ``shift`` at FF         9,117                   542
=================================  ======================  ======================

Each large class had a cause of its own:

* Scan inputs. The chains were stitched by location before the tree
  existed, so a scan input often sat on a leaf clocked after the flop
  ahead of it. After the tree, each segment between two lockups is
  restitched from its latest leaf to its earliest, leaves grouped under
  their branch buffers so that most hops share their clock path::

      scan_order: 5570 scan inputs restitched, hops onto a clock over 5.0 ps later: 588 before, 37 after
      scan_order: 4 lockups taken out ahead of an earlier tree

* Memory inputs. The pattern memories' write data come from registers
  behind the row gate, while each memory was clocked from the register
  tree through its own buffer, so the two clock paths parted at the root
  and the OCV derate of the whole tree stood between them, on top of the
  memories' 50 ps hold time. A memory now takes the input net of the gate
  behind which most of its inputs are launched, and its buffer is filled
  only to 490 ps, ahead of the 530 to 580 ps window of the registers. A
  first attempt moved the memories' buffers up the tree for an early
  clock. That cut the shared clock path instead, and the class grew to 512
  endpoints needing 23.7 ns.
* Flop D pins. 428 of them were the capture stream's entries, behind 17
  gates, loaded from the error compare unit with 64 to 94 ps of skew. The
  balancing now keeps a 50 ps window below 580 ps, where it kept 70 ps
  below 590 ps, and takes a builder delay buffer out of any cone wider
  than the window.
* The rest. In ``shift`` the registers behind the AXI gate and every other
  test-enabled gate are now timed (section 1), and the AXI ports are timed
  against the forwarded clock.

The hold stage now repairs alone, in ``fast`` and ``shift`` at FF and then
at SS. The tree stage no longer repairs hold at SS first, so no margin is
laid twice. The ECO works at 10 ps, down from 20 ps, since the incremental
pass after it catches what its new route leaves short.

==========================================  ======  ======
Hold cells                                  Run 21  Run 23
==========================================  ======  ======
Tree stage, at SS                           1,031   0
Hold stage, ``fast`` FF                     3,722   1,297
Hold stage, the other passes                2       4
Global route                                0       1
ECO                                         2,676   213
==========================================  ======  ======

4. Route, ECO and sign-off
==========================

Run 23 is the top built from synthesis at 1f6bf67 and d87db9c to global
route, then routed, finished and carried through the ECO, the incremental
pass and sign-off by the steps of ``make signoff-thrasher_ed``, run one at
a time with the run-20 partition's files held old (``make -o``), since the
partition was not rebuilt in this run. The ECO's recipe makes the GDS in a
make of its own, which began to rebuild the partition and stopped in its
tree stage on a setting that the partition lacks (fixed at 9ba8ae4). The
ECO's database was complete by then, so its GDS and the steps after it
were run by hand as the recipe gives them.

The routed top came out of the flow with setup +62.4 ps and hold -41.9 ps
at SS by its own extraction. Sign-off's timing run ahead of the ECO::

    fail setup/fast/SS: -0.039842 ns (at least 0), u_register_file.pattern_lane[2]_reg/QN to u_pattern_memory.row_write[52]_reg/D; 106 of 13908 endpoints miss
    fail hold/fast/FF: -0.019783 ns (at least 0), u_count_bank.error_count[1][226]_reg/QN to u_pattern_memory.pattern_data[349]_reg/SI; 25 of 13879 endpoints miss

The ECO at 10 ps upsized 50 drivers for slew, made 608 threshold swaps and
added 209 hold cells in ``fast`` and 4 in ``shift``, against 2,676 in
run 19. Its route kept 822 clock nets' wires and ended with no violation.
Its sign-off run met hold in every mode and corner (+4.0 ps) and every
electrical limit, and missed setup on 16 endpoints::

    fail setup/fast/SS: -0.060281 ns (at least 0), u_register_file.pattern_lane[3]_reg/QN to u_pattern_memory.row_write[13]_reg/D; 16 of 13908 endpoints miss, by 0.371 ns in all

On that path the pattern lane's decode drives 45 loads and a 17.7 fF wire
into the row registers, which sit behind the row gate and are clocked
97 ps ahead of the register file at SS, late and early derates included,
where the balancing on placement parasitics had put them in one window.
The incremental pass made 124 threshold swaps, 4 upsizes and 1 hold cell,
and rerouted 18 nets, after which the flow timed that path at +10.8 ps
with the sign-off run's parasitics for the nets it kept.

5. The partition, run 24
========================

The kit copy, the tree stage's new order (the scan nets' repair after the
tree) and the per-mode check reach the partition too, so it was rebuilt to
GDS with the flow of 9ba8ae4 in a build of its own (run 24, 30 minutes on
4 threads). Its tree and hold stages added 146, 165 and 1,153 hold cells,
against 146, 164 and 1,202 in run 20, and its first sign-off run failed
only the gate-level ``dup_marker`` run from the random start ``seed3``.
The same failure came with run 20's partition netlists, so it followed the
RTL change, not the partition. The bench had not dropped its capture
alignment after the stop before the lane map error, as every other
realigning run does, and a beat of the new alignment, whose word index
starts again at 0, arrived five core cycles after COMPARING rose and before
the bench's STATUS poll saw it. With that fixed (434b5ce) the partition's
gate-level runs pass 24 of 24, and its sign-off run with ``--record`` gives
SIGNOFF PASS with setup +23.5 ps and hold +8.7 ps.

Run 23's sign-off run, not recorded::

    PASS  slack        54 of 54 items passed
    FAIL  clocks       18 of 21 items passed
            fail slew/fast/TT: 79.176 ps (at most 60), scan_lockup_0_1/CLK; 9 of 6048 pins over
    FAIL  levels       0 of 1 items passed
            fail lane_group: build/signoff/lane_group/report.json says PASS, but changed since: rtl/top/register_file.sv
    figures: ... setup_slack_ns=0.011912 hold_slack_ns=0.006765 ...
    SIGNOFF FAIL thrasher_ed (not signed off): 26 passed; failed: clocks, levels, record; open: ir

Setup meets with +11.9 ps at SS in ``fast`` and hold with +6.8 ps at FF in
``shift``, and every electrical, routing, DRC, equivalence, bench,
gate-level, coverage and mutant check passes. Eight of the nine clock pins
over 60 ps at TT are the crossbar's ``cmp_word[224..231]`` registers on
one long ``core_clk`` leaf (65.8 to 67.6 ps). The ninth is the lockup
after chain 0's AXI segment (79.2 ps), which hangs on the same AXI tree
leaf as the lockups of chains 1 to 3, all placed by the core flops that
follow them. The levels check fails because the run-20 partition's
sign-off run predates the register file change, and the record check
because the run was not recorded. IR drop stays open with its ``tool:``
reason (6.97% and 7.02%).

===========================  ==================  ==================
Figure                       Run 21              Run 23
===========================  ==================  ==================
Setup, sign-off              0.0 ps              +11.9 ps
Hold, sign-off               +0.4 ps             +6.8 ps
``axi_clk`` at SS            534.6 ps            319.9 ps
``axi_clk_out`` at SS        525.6 ps            361.4 ps
``core_clk`` skew at SS      71.3 ps             108.0 ps (over)
``core_clk`` insertion, SS   566.8 ps            591.0 ps (over)
``scan_clk`` insertion, SS   478.2 ps            639.7 ps (over)
Clock slew at TT             met                 79.2 ps on 9 pins
Hold cells                   7,436               1,516
Top cells                    36,582              30,694
Flat timing, setup and hold  +1.4 and +8.3 ps    +11.9 and +4.1 ps
===========================  ==================  ==================

6. Not done or not checked
==========================

* The balancing works on placement parasitics. On the routed top the
  registers came out up to 11 ps later than the 580 ps it aimed at, and the
  memories' buffers, filled only to 490 ps, 7 ps earlier than that floor,
  so skew and insertion are over. A higher memory floor and a lower window
  were not tried.
* Moving the clock control to the west edge put the ``scan_clk`` pin at
  the north edge 200 um from the test mux, and the ``scan_clk`` tree is
  now 639.7 ps long. No buffer was placed on that wire.
* The clock slew misses were found by sign-off only. The ECO's slew repair
  treats data pins alone.
* The partition inside run 23 is run 20's, held old with ``make -o``; run
  24's partition was built beside it and has not been placed in a top.
  The ECO recipe's own GDS step rebuilt the run-20 partition's stages from
  the floorplan to scan in run 23's build before it stopped, and left its
  final files and views as they were.
* The request register in the register file is an RTL change after the
  freeze. The four-state check, scan shift and views checks were not run
  on run 23.
* ``make signoff`` with this flow has not run from a clean checkout.
