===============================
IR check against sign-off
===============================

``make ir-final`` will judge new power grids of the top, so on the same
database and at the same power it must give sign-off's ``ir`` figures
within 0.1 points. In run 21 it read 6.79% on VDD where sign-off read
6.97%. This record finds the cause, gives the fix, and compares both on
run 30's routed top, which is the database of run 30's sign-off folder
(same md5). No new run of the flow was made.

1. Cause
========

Sign-off's ``ir`` check takes the kit's resistances whatever the flow set
with ``set_layer_rc``, and its script for run 30's top (``ir/VDD.tcl``)
writes them into the database in Ohm per square and per cut. The
platform's ``setRC.tcl`` gives M1 to M7 in kOhm per um of minimum-width
wire and V1 to V8 in kOhm per cut, and nothing above them. Sign-off gives
the layers above M7 its figure per square, and V9 the figure of V8. Both
of the project's IR checks had added M8 and M9 at 8.4e-3 and 8.9e-3 kOhm
per um of their 0.04 um minimum width, which is 0.336 and 0.356 Ohm per
square.

The layers whose figures differed are listed below, in Ohm per square or
per cut. M1 to M7 (1.268, 0.832, 0.654, 0.487, 0.463, 0.380 and 0.401 Ohm
per square) and V1 to V8 (17.2 for V1 to V3, 11.8 for V4 and V5, 8.2 for
V6 and V7, 6.3 for V8) already agreed. V0 is 0 in both, from the
database.

=====  ========  ======  =====
Layer  Sign-off  Before  Now
=====  ========  ======  =====
M8     0.401     0.336   0.401
M9     0.401     0.356   0.401
V9     6.3       0       6.3
Pad    0.401     0       0.401
=====  ========  ======  =====

The top's grid has no V9 or Pad shape, so only M8 and M9 change its
figures.

2. Fix
======

Both checks now set the resistances through one procedure in
``tests/ir_inputs.tcl``, from the kit's RC file that ``flow/kit.tcl``
names. Each figure is converted at the layer's minimum width and rounded
to the milliohm, as sign-off states them. A layer above the kit's last one
of its kind takes that one's figure, and a layer missing between two of
the kit's fails the check. ``make ir-final-selftest`` now also takes V4
out of a copy of the kit's file and sees the check fail. The floorplan
check no longer reads a Liberty to give ``set_layer_rc`` its units.

3. Figures on run 30's top
==========================

The drops before and after the fix are listed below. Sign-off's figures
are those of run 30's own sign-off folder.

==========================================  =========  =======  =======
Check                                       Power      VDD      VSS
==========================================  =========  =======  =======
sign-off ``ir``                             156.57 mW  6.96%    7.03%
``make ir-final MACRO_POWER=liberty``, old  156.57 mW  6.79%    6.81%
``make ir-final MACRO_POWER=liberty``, new  156.57 mW  6.96%    6.97%
``make ir-final``, old                      44.91 mW   1.31%    1.47%
``make ir-final``, new                      44.91 mW   1.33%    1.52%
``make ir-floorplan``, old                  97.89 mW   1.56%    2.25%
``make ir-floorplan``, new                  97.89 mW   1.62%    2.39%
==========================================  =========  =======  =======

The check's lines at sign-off's count, and sign-off's own, read::

    check_ir_final: VDD   288 points  drop  48.73 mV   6.96 % of 0.70 V  limit 2.50 %  FAIL  u_align.u_buffer.u_deskew14.u_macro (fakeregfile_32x46) at (188.3680, 81.5520)
    check_ir_final: VSS   228 points  drop  48.82 mV   6.97 % of 0.70 V  limit 2.50 %  FAIL  u_align.u_buffer.u_deskew5.u_macro (fakeregfile_32x46) at (73.8880, 80.7840)
    Worstcase IR drop: 4.88e-02 V
    Percentage drop  : 6.96 %
    Worstcase IR drop: 4.92e-02 V
    Percentage drop  : 7.03 %

Each ``make ir-final`` takes about 61 s and ``make ir-floorplan`` about
45 s.

4. Remaining difference
=======================

At sign-off's count the check is 0.02 mV under sign-off on VDD and
0.36 mV (0.05 points) under it on VSS, at the same worst instances. Both
give the same 31,950 instances the same power, and both feed the grid at
the same 516 points on M9, each a 1.6 um square. They differ in how a
square enters the solver. The check writes the squares to a source file,
and the solver then feeds every M9 node inside them, 912 nodes on VDD and
672 on VSS. Sign-off turns each square into a pin, which the solver feeds
at one node. Fed only at the node nearest each square's centre, the check
gives 7.01% and 7.29%, so sign-off's figures lie between the two ways of
feeding, and the difference is taken to come from them. Per instance,
sign-off's VDD voltages lie within 0.26 mV of the check's, and its VSS
drops are 0.01 to 0.74 mV larger.

5. Not done or not checked
==========================

* No new sign-off ``ir`` run was made.
* The check's feed points were not made pins as sign-off's are, so the
  difference of section 4 is not proved to be theirs.
* The floorplan check's VSS drop now leaves 0.11 points of the top's
  2.5%.
