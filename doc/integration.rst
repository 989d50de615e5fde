================================
Thrasher-ED Integration Notes
================================

Thrasher-ED reaches chip integration as one folder, made from the final
databases of the top ``thrasher_ed`` and of the partition ``lane_group``
after their sign-off runs. The chip places the top once, with its four
partitions ``u_group0`` to ``u_group3`` inside it. ``make handoff
HANDOFF_RUN=N`` writes the folder (``build/handoff``) and ``make
handoff-timing`` times the top in place from that folder alone. The
figures below are those of run 21 and rest on the memories' typical-only
timing views, so they are estimates.


1. Views
========

The folder holds the files below. Every file is listed in ``MANIFEST.txt``
with its sha256 and size, under the commit, the run, each level's sign-off
verdict and the sha256 of each database.

=====================================  ====================================================
File                                   Content
=====================================  ====================================================
``thrasher_ed.gds``                    GDS of the top, the partitions' layout included
``lane_group.gds``                     GDS of the partition
``thrasher_ed.v``, ``lane_group.v``    netlists written from the final databases, and
                                       ``*_pg.v`` with supply pins
``thrasher_ed_{ss,tt,ff}.spef``        the top's parasitics, as sign-off extracted them
``lane_group_{ss,tt,ff}.spef``         the partition's parasitics, as sign-off extracted them
``lane_group.lef``                     partition abstract, every layer it uses blocked
``lane_group_{ss,tt,ff}.lib``          partition timing models, one corner each
``thrasher_ed.lef``                    the top's abstract, M1 to M9 blocked, supply pins
                                       on the M9 straps
``thrasher_ed_MODE_CORNER.lib``        the top's timing model, each mode at SS, TT and FF
``thrasher_ed_MODE_CORNER.sdc``        standalone constraints, each mode at SS, TT and FF
``thrasher_ed_insertion.csv``          clock arrival at the reference register of each
                                       mode and corner, early and late
``thrasher_ed_pins.csv``,              pin order by edge, with layer and position
``lane_group_pins.csv``
=====================================  ====================================================

The ASAP7 platform has one RC model, so the three corners' SPEF files of a
level hold the same parasitics. ``make handoff`` refuses to start while any
of its sources differ from the commit, and refuses a database, GDS or
abstract that is not the one the sign-off run read.


2. Constraints
==============

Each standalone SDC is the project's mode file evaluated on the routed top
and written out, so it sources nothing. Budgets on ``cap_ready``,
``cap_valid``, ``cap_data`` and, in ``shift``, on every port count from a
register clock pin (``-reference_pin``), the one nearest the mean clock
arrival, as the Interface Specification (section 2.3) requires. That
register is not the same at every corner, so each corner has its own file.
Clocks must be propagated.

Trial runs on run 21 showed why one file per mode does not serve. With the
SS file at FF, the worst input setup in ``fast`` was 201.7 ps where sign-off
gives 208.6 ps, and the worst output setup 277.4 ps against 270.5 ps. In
``shift`` the views' file (``make views``), written at SS with the kit's
clock gate views, named a different register, and at FF the worst hold came
out at -1.1 ps against sign-off's +0.4 ps.

The kit's clock gate views hold the enabled fall arc of CLK to GCLK under
a condition on ENA and SE, with which OpenSTA cuts a gate whose SE is held
at 1. In ``shift``, ``scan_mode`` holds the AXI gate that way, and the AXI
registers lose their clock. The hand-off and its timing read copies of the
sequential views without that condition (``flow/handoff_kit.tcl``), which
is the view that sign-off times. An integrator who times the block with the
kit's views as they stand will find the AXI registers untimed in ``shift``.


3. Timing in place
==================

``make handoff-timing`` reads the top's netlist, each partition's abstract,
the SPEF and the SDC of each mode at SS and FF, and times with on-chip
variation, recovery, removal and clock gating checks, as sign-off does.
Each endpoint is taken with its worst path, and a path that starts at an
input or ends at an output is a port figure. The table below gives the
sign-off figures of run 21. The hand-off timing gave every one of them to
0.001 ps, within the 0.5 ps tolerance.

=====  ======  =======  ======  ===========  ==========  ============  ===========
Mode   Corner  Setup    Hold    Input setup  Input hold  Output setup  Output hold
=====  ======  =======  ======  ===========  ==========  ============  ===========
fast   SS        0.0     30.1      20.4         53.6        154.2          79.5
fast   FF      182.4     12.8     208.6         19.5        270.5          40.5
slow   SS      163.7     30.1     362.2         53.6        319.8          79.5
slow   FF      349.4     12.8     550.4         19.5        436.1          40.5
shift  SS      247.2      7.9     784.0          7.9       2079.2          85.4
shift  FF      502.7      0.4     828.1          0.4       2203.6          41.4
=====  ======  =======  ======  ===========  ==========  ============  ===========

All figures are in ps. The agreement is exact because sign-off also times
the top with each partition by its abstract. Timing through the
partitions' own netlists and SPEF, with the same SDC and views (``make
handoff-flat``, the project's flat timing on the folder), does not agree to
0.5 ps, as the table below shows. That timing leaves setup at FF out.

=====  ======  ==========================  ==========================
Mode   Corner  Setup, flat / abstract      Hold, flat / abstract
=====  ======  ==========================  ==========================
fast   SS      1.4 / 0.0                   24.9 / 30.1
fast   FF      not timed / 182.4           8.3 / 12.8
slow   SS      166.1 / 163.7               24.9 / 30.1
slow   FF      not timed / 349.4           8.3 / 12.8
shift  SS      247.2 / 247.2               not compared
shift  FF      not timed / 502.7           not compared
=====  ======  ==========================  ==========================

Against flat timing the abstract is up to 2.4 ps pessimistic on setup and
up to 5.2 ps optimistic on hold, in ``fast`` and ``slow``. In ``shift`` the
flat check sets apart the scan D pins whose SE is held at 1, where the
abstract's worst hold lies, and it also times the scan inputs of the
partitions, which the abstracts time against ``grp_clk``, a clock that
``shift`` does not run. Its hold figures there (24.9 ps at SS, 6.5 ps at FF)
are therefore not compared.


4. The block as one cell
========================

The top's timing model is written by ``write_timing_model`` in one session
for each mode and corner, from the standalone SDC without its port drivers
and without the clocks that the block generates inside (``core_clk``,
``axi_clk`` and ``axi_clk_out``). Its arcs therefore count from the PLL pins
``clk_a`` and ``clk_b``, the group clocks and ``scan_clk``, and the forwarded
clock appears as an arc from the PLL pin to ``axi_clk_out``.

``make handoff-timing`` places the model in a wrapper whose ports carry the
budgets of the Interface Specification (section 2.3), the specification's
drivers and loads, 5% OCV on the model and 3% of the period and 8 ps of
uncertainty (``tests/handoff_wrapper.sdc``). The capture stream's budgets
count from the PLL pin plus the insertion in ``thrasher_ed_insertion.csv``,
late for setup and early for hold. The model times the AXI registers on the
PLL clock, so the wrapper gives AXI transfers two core periods by multicycle
paths between that clock and ``axi_clk_out``, with the setup uncertainty of
``axi_clk``. Each port's setup and hold slack in the wrapper is compared
with its slack in place. The table below gives the wrapper's slack less the
in-place slack, over the six runs, where a positive figure means that the
model is optimistic.

===============  ===================  ==================
Ports            Setup (ps)           Hold (ps)
===============  ===================  ==================
``grpN_data``     +2.3 to +6.2         -2.7 to -0.8
``cap_ready``    +16.3 to +36.6        +7.3 to +33.6
``cap_valid``,    -1.1 to +6.8        +10.1 to +33.3
``cap_data``
AXI inputs       -29.9 to +36.4       -15.0 to +33.5
AXI outputs      -38.2 to +6.5        -25.1 to +73.7
``scan_out``      -1.1 to +5.6         +9.4 to +36.6
===============  ===================  ==================

The model cannot follow in-place timing to 0.5 ps, for three reasons. Each
input check folds the clock insertion and the data delay into one nominal
margin, so the chip's OCV lands on neither and the model is optimistic by
about 5% of their sum. Each output carries only its latest path, so hold at
the outputs is taken from the latest path, derated early. The forwarded AXI
clock and the AXI registers become separate arcs, so the reconvergence
credit of their shared tree is lost and the model is pessimistic there. The
wrapper check therefore holds every port within 80 ps, above the 73.7 ps
measured in ``shift`` at SS. The deserializer ports, whose budgets are
tightest, agree within 6.2 ps. The model serves floorplanning and early
chip timing, and sign-off of the chip must time the block in place, from
its netlist with the partition abstracts and the SPEF.


5. Checks
=========

The checks below run on the folder, and each is seen to fail on a damaged
copy made by ``tests/cases/handoff_damage.tcl`` (``make handoff-selftest``).

======================  ====================================================  ===============================
Check                   Passes when                                           Damaged copy that fails it
======================  ====================================================  ===============================
Manifest                every expected view is present, listed and matches    FF SPEF removed; ``shift`` SDC
                        its sha256                                            removed
In-place timing         the netlist links to the abstract, every loaded net   pre-ECO netlist under a
                        is annotated and every SDC line matches               matching manifest
Against sign-off        every figure of section 3 within 0.5 ps               SS constraints at FF
Wrapper                 every port slack within 80 ps of in place             FF insertion at SS
Collection              sources committed and databases judged by sign-off    uncommitted source; pre-ECO
                                                                              database
======================  ====================================================  ===============================
