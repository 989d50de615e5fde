=====================
Hand-off of run 21
=====================

The hand-off folder was made from run 21's final databases by ``make
handoff HANDOFF_RUN=21`` at 8d8f99f, in 5 minutes 25 seconds on two
threads, and made again at 0fe4c1b with the same sha256 for every view.
It was timed in place by ``make handoff-timing`` in 2 minutes, and ``make
handoff-flat`` and ``make handoff-selftest`` took 2 minutes each. The views of ``make views`` did not serve as they stood, for the
two causes below.


1. Reference registers by corner
================================

The views' SDC of a mode is written once, at SS, so its port budgets name
the register nearest the mean clock arrival at SS. Sign-off evaluates the
mode file again at each corner and names another register at TT and FF.
The views' files, timed in place as the hand-off now is, gave these figures
against sign-off:

==========================================  =========  ========================  ==============
Figure                                      Sign-off   Views' SDC, one per mode  Hand-off SDC
==========================================  =========  ========================  ==============
``fast`` FF, input setup                    208.6 ps   201.7 ps                  208.6 ps
``fast`` FF, output setup                   270.5 ps   277.4 ps                  270.5 ps
``shift`` SS, hold                          7.9 ps     3.3 ps                    7.9 ps
``shift`` SS, output setup                  2079.2 ps  2066.0 ps                 2079.2 ps
``shift`` FF, hold                          0.4 ps     -1.1 ps                   0.4 ps
==========================================  =========  ========================  ==============

The hand-off now writes a standalone SDC for each mode and corner, with the
sign-off view of the clock gates of section 2, and every reference register
is the one that the sign-off run names (``nearest`` in its endpoint table).
``make handoff-selftest`` keeps the first two rows as a failing case.


2. Clock gates in shift
=======================

With the kit's sequential views, OpenSTA cuts CLK to GCLK on a clock gate
whose SE is held at 1::

    u_axi_clock.u_gate.u_icg CLK GCLK constant SE=1

In ``shift`` that holds for the AXI gate, so the AXI registers were
unclocked and the sign-off run's worst hold path (``axi_awaddr[4]`` to
``u_axi_slave.aw_address[4]_reg/D``) went untimed. The worst hold at SS
came out at 44.3 ps against sign-off's 7.9 ps. The views' SDC of ``shift``
was written the same way and named a register that sign-off does not. The
enabled fall arc of every clock gate now reads without its when condition
(``flow/handoff_kit.tcl``), as in the views that sign-off times, and the
hand-off and its timing read those copies.


3. Results
==========

The in-place timing gave every figure of the sign-off run::

    handoff_compare: PASS, every figure within 0.5 ps of sign-off (largest difference 0.000 ps)

The top's timing model in the wrapper stayed within 80 ps of the in-place
port slacks, with 73.7 ps the largest difference, at ``shift`` SS on the AXI
outputs' hold::

    handoff_wrapper: shift SS PASS, every port slack within 80.0 ps of in place (largest 73.73 ps)

The damaged copies of ``make handoff-selftest`` each failed, the pre-ECO
netlist on its first missing net::

    Warning 1650: ... thrasher_ed_ss.spef line 156058, net eco_hold_net_fast_132515184 not found.

Not run: the hand-off at TT is written but not timed, the chip has not
been timed with the model or the LEF, and ``make signoff`` does not make
the hand-off.
