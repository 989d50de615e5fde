=====================================
Closing the top, pass three
=====================================

1. Partition timing views without wires
=======================================

Flat timing had read the top's setup 36 to 56 ps worse than the sign-off
run, on paths from partition registers into ``u_register_file`` and
``u_align.u_correlator``. One such path was timed both ways on the routed
top before its ECO, with the sign-off run's derates in both sessions:

=============================================  ==========  ===========
Stage (ps, SS, late derate)                    Flat        Timing view
=============================================  ==========  ===========
Clock insertion in the partition               97.4        80.4
Clock to output                                68.4        63.7
Partition's output path (seven cells)          212.7       181.9
Data arrival at the top's register             1374.5      1318.3
Slack                                          -54.6       +1.5
=============================================  ==========  ===========

The capture clock, the uncertainty, the reconvergence credit and the
library setup time were equal in both. ``flow/abstract.tcl`` extracted
the partition's wires but wrote the model with no parasitics read into the
timer, so every arc carried pin loads only. Over 382 partition-to-top
endpoints the view read 31 to 76 ps better than flat timing (median 56).
The script now writes the extraction to a SPEF and reads it back ahead of
``write_timing_model``, and the clock pins get a 30 ps input slew, between
the 21 to 52 ps that three partitions see at SS and the 92 ps of
``u_group2`` before the ECO. The partition's ``core_clk`` insertion in
the SS view went from 77.2 to 98.1 ps.

The partition's own sign-off does not read these views, so its SIGNOFF
PASS stands. The top's stages read them from the floorplan on, so the top
was rebuilt from its floorplan (run 17).

2. ECO of the routed top
========================

Run 14's ECO left hold misses in ``shift``, which it never timed, hold
misses of up to 13.2 ps after the new route against its 5 ps margin, slew
misses on nets that its route made longer, and the clock slew of one long
register leaf of the pattern memory's gated clock. Each session of the ECO
loads one corner and the sign-off run's SPEF:

==================  ======  ======================================================
Session             Corner  Change
==================  ======  ======================================================
``eco.tcl``         SS      drivers of pins over 260 ps of slew are upsized, then
                            threshold swaps as before
``eco_hold.tcl``    FF      hold cells at a 15 ps margin, in ``fast`` and then in
                            ``shift``, and the slew repair at FF
``eco_route.tcl``   SS      legalization of the listed cells only, a new global
                            and detailed route of every net, filler
==================  ======  ======================================================

A net whose pins an earlier session changed keeps a stale network in the
sign-off SPEF. Such nets are dropped from a copy of the SPEF
(``flow/spef_drop.py``) and take the placement estimate, as do the nets
that the ECO makes. The ECO also starts again from the routed design
(``finish.*``) on every run, where it had rewritten ``final.*`` in place
and a second run would have added to the first.

Run 16 also had a clock session at TT, which split every leaf with a sink
over 45 ps of clock slew in two, the far half on a new buffer under the
leaf's parent. The clock slew check then passed, but the parents carried
the new buffers, their other leaves came up to 34 ps late, and the session
that timed the swaps and hold cells saw those parents only by the
placement estimate:

==================================  ===============  ===============
Sign-off figure                     Run 14           Run 16
==================================  ===============  ===============
Setup, SS                           +1.6 ps          -76.9 ps
Hold, FF                            -13.2 ps         -47.3 ps
Clock slew, TT                      169.7 ps         met
Data slew, SS                       11 pins          1 pin (324.5 ps)
Routing markers                     1                0
==================================  ===============  ===============

In trials on the same design, a split under the leaf itself moved 50
sinks later by up to 43 ps, and a stronger leaf buffer still left the far
sinks at 157 ps of slew at SS and moved 100 sinks later by up to 8.5 ps.
The clock session was dropped, and the long leaf needs tighter clusters in
the tree. A tree built with 25 um clusters in place of 50 gave -9.4 ps of
setup after the tree, where 50 um gave -3.3 ps, and was not taken further.

3. The top with the corrected views
===================================

Run 17 rebuilt the top from its floorplan with the corrected views, and
run 18 applied the ECO of section 2 to it, without the clock session:

=======================================  ===============  ===============  ===============
Sign-off figure                          Run 14           Run 17, routed   Run 18, ECO
=======================================  ===============  ===============  ===============
Setup, SS, ``fast``                      +1.6 ps          -56.2 ps         -43.7 ps
Setup endpoints missing                  0                127              206
Hold, FF                                 -13.2 ps         -11.9 ps         -49.4 ps
Hold, ``shift``, FF                      -13.2 ps         -17.7 ps         -49.4 ps
Clock slew, TT                           169.7 ps         \-               62.1 ps (2 pins)
``core_clk`` port skew, SS               31.3 ps          \-               88.6 ps
Data slew and load                       11 pins          \-               2 hold cells
Routing markers                          1                \-               0
=======================================  ===============  ===============  ===============

Run 14's figures came from the views without wires, and flat timing put
its setup at -36.2 ps. In run 18 flat timing and sign-off agree to the
picosecond. Run 18's clock slew check finds two pins over, neither on the
pattern memory, where run 14 had forty. Run 17's register clocks spread
over 456 to 546 ps at SS. The ECO timed setup at
+7.0 ps and every hold endpoint at 15 ps or more. Its new route of every
net then moved the clocks: ``clknet_3_5_0_core_clk_regs`` went from 34.1
to 46.4 fF, 162 register clocks came over 10 ps later (the lockup latches
by up to 74 ps, the capture read pointers by 67 ps) and 151 over 10 ps
earlier, and the spread grew to 456 to 620 ps. The setup, hold and port
skew misses of run 18 sit on those registers.

The ECO placed each hold cell at its endpoint's cell origin. Two of them
serve address pins of the pattern memory ``u_pattern0``, whose origin lies
far from its pins, and they drive 25.1 fF with 583.5 ps of slew at SS.

The next ECO should keep the clock nets' wires and route only the signal
nets, and place each hold cell at its endpoint pin. Neither was run.

4. Mutants at the top
=====================

The top's mutant check caught 25 of 30 (85% needed). One survivor ties the
PLL side of group 3's clock mux high. It had been listed as visible only
while ``scan_mode`` changes, but with ``scan_mode`` held at 1 group 3 then
gets no clock at all. The ``lock_time`` run now starts on the test clock
alone: ``scan_mode`` at 1, ``scan_en`` at 0, the PLL and group clocks
stopped, every reset applied and released under ``scan_clk``, and all 16
lanes must lock within three frames with their offsets, read over AXI.
Every reset is then applied again and ``scan_clk`` stops before
``scan_mode`` falls, so that it never changes under a running clock. On
the design every lane locks at 2055 ns, and the mutant fails with
``LANE_LOCKED f0000fff``. The check then caught 26 of 30 (86.7%), and its
pending row was removed.

The four survivors left are equivalent by these arguments:

* ``align_control``, ``state[0]`` stuck at 0 in the compare decode: the
  mutant also reads code 5 as compare, and no transition assigns code 5.
* ``fifo_read_control``, the request-state test stuck at 1 in the pointer
  clear: the write side's acknowledge is high only in the request and drain
  states, or after a core reset met a handshake, and in each of those the
  read pointer is already clear and reading is off.
* ``fifo_write_control``, the overflow flag's reset inverted: the flag
  stays low, but the overflow drop takes the lane's lock one group edge
  later, which reaches the alignment control on the same core edge as the
  flag would (earlier with a faster group clock), and both take the same
  path there.
* ``u_deskew11`` write enable stuck at 1: the junk entry written while the
  lane's valid is low is overwritten by the next valid write, and in
  compare the only read that can reach it comes on the edge where the
  underflow error ends compare, and is never counted.

While reading the read control for these, one point of the interface
specification was found doubtful and is not simulated: after an underflow
the lanes are said to keep their lock, but the read side stops while the
write side goes on, so an overflow and a lock loss look likely within
about eight group cycles.

5. Flat timing in shift and the hand-off constraints
====================================================

Flat timing in ``shift`` had failed on the D pins of the partitions' scan
flops, which shift does not capture. It now sets such a pin apart only
where sta holds its SE at 1 and the cell's next-state function, read from
its Liberty, follows SI and ignores D at SE = 1, and judges every other
endpoint. In run 18 all 15,554 scan D pins met both conditions (-68.9 ps
at SS on 512 of them), and the judged endpoints missed by 6.7 ps at SS and
49.4 ps at FF, on scan inputs of top registers. Its selftests leave
``scan_en`` free, and swap D and SI in a copy of the kit's scan flops, and
in both cases the D pins stay judged.

The hand-off SDC of each mode sourced a helper of the sign-off command.
``flow/views.tcl`` now evaluates each mode's constraints on the routed
layout at SS and writes them with ``write_sdc``. ``make views-sdc`` times
each mode with the project's constraints and with the hand-off file alone
in sta, and the worst setup and hold overall, at the inputs and at the
outputs agreed within 0.5 ps in every mode on both levels of run 18.

6. Not done
===========

* The ECO with clock wires kept and hold cells at their pins (section 3).
* A tree with tighter leaf clusters for the long leaf of run 14.
* ``make signoff`` as a whole from a clean checkout; runs 17 and 18 ran
  its steps one at a time, as the run table says.
* The interface specification's claim that lanes keep their lock after an
  underflow (section 4) was not simulated.
