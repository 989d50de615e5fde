=========================================
IR drop of the top as sign-off counts it
=========================================

1. Memory power
===============

Sign-off's ``ir`` check powers each memory with its own Liberty power on
the workload and adds the locked ``power.macro_mw`` to it. It has no
setting that replaces the Liberty power, so no memory can be given the
specification's assumed power. The item ``thrasher_ed:ir:drop/*`` is
therefore open in ``signoff/pending`` with a ``tool:`` reason, and
``make ir-final``, which gives every memory its ``macro_mw`` alone,
stands in for it. This record shows what the top's grid does at sign-off's
count, so that the integrator knows the margin if the memories draw their
Liberty power.

The memory powers of run 21 at both counts are compared below.

==================  =====  =================  ==============  =============
Memory              Count  Liberty, workload  Sign-off count  Specification
==================  =====  =================  ==============  =============
fakeregfile_32x46   16     6.19 mW            7.39 mW         1.2 mW
fakeram_256x128     4      3.17 mW            6.67 mW         3.5 mW
==================  =====  =================  ==============  =============

2. Drop at each count
=====================

The drops of run 21's routed top are listed below. The top's share of the
specification's 3% is 2.5% (17.5 mV at 0.70 V), and the partition's own
drop, 0.17% in run 20, adds to it.

==========================================  ========  =======  =======
Run on run 21's database                    Power     VDD      VSS
==========================================  ========  =======  =======
Sign-off ``ir``                             156.0 mW  6.97%    7.03%
``make ir-final MACRO_POWER=liberty``       156.0 mW  6.79%    6.81%
``make ir-final``, specification's power    44.3 mW   1.36%    1.28%
==========================================  ========  =======  =======

At sign-off's count the top alone is 4.5 points over its share and the
block drops about 7.2% against 3%, so there is no margin. At the
specification's power the top keeps 1.1 points of its share. The project's
check at sign-off's count (run for this record) reads the kit's M8 and M9
resistance, 0.336 and 0.356 Ohm per square, where sign-off takes 0.401;
the two were not compared further.

3. Map
======

The map shows the drop on VDD and the rise on VSS of run 21 at sign-off's
count. It is drawn by ``flow/ir_map.py`` (``make ir-map``) from the
instance voltages of the sign-off run (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``). Each cell is drawn at its own drop and each memory
and partition at the drop of its pins, on one scale from 0 to 50 mV that
is marked at 17.5 mV. The three worst instances of each rail are outlined
in black.

.. image:: ../doc/images/thrasher_ed_ir_signoff.png

All 16 deskew memories are over the top's share on both rails, and so are
2,822 of the 36,582 logic cells on VDD and 560 on VSS, all within 3.5 um of
the deskew row. The partitions' pins stay at 2.8 to 7.7 mV and the pattern
memories at 3.9 to 7.3 mV.

4. Worst instances
==================

The worst instances of run 21 on each rail are listed below.

====  ==================================  =======  =====
Rail  Instance                            Drop     Share
====  ==================================  =======  =====
VDD   ``u_align.u_buffer.u_deskew14``     48.8 mV  6.97%
VDD   ``u_align.u_buffer.u_deskew6``      47.6 mV  6.80%
VDD   ``u_align.u_buffer.u_deskew5``      47.5 mV  6.79%
VDD   ``u_align.u_buffer.u_deskew8``      45.6 mV  6.52%
VDD   ``u_align.u_buffer.u_deskew11``     45.1 mV  6.44%
VSS   ``u_align.u_buffer.u_deskew5``      49.2 mV  7.03%
VSS   ``u_align.u_buffer.u_deskew4``      46.7 mV  6.67%
VSS   ``u_align.u_buffer.u_deskew0``      43.1 mV  6.15%
VSS   ``u_align.u_buffer.u_deskew14``     41.4 mV  5.91%
VSS   ``u_align.u_buffer.u_deskew8``      40.8 mV  5.83%
====  ==================================  =======  =====

5. Where the drop arises
========================

Each deskew memory has eleven supply pins of each rail on M4, 5.9 um long
and 0.096 um wide, and one M5 strap of each rail (0.12 um, 5.4 um pitch)
crosses it, two of VSS over ``u_deskew13``. The solver feeds each pin at
its centre, so a pin's current runs along M4 to the strap, 0.2 to 2.5 um
away depending on where the strap falls, then through a V4 via of two
cuts, and the one strap carries the memory's 10.6 mA to the M6 straps.

The drop of the three worst instances of each rail in run 21 is split by
layer below. ``flow/ir_map.py`` takes each branch's current from the
sign-off run (``ir/NET.current.csv``) and estimates its resistance from the
layout and the run's own layer values. The shortest path by drop from the
memory's pins to a feed point then adds up to the memory's drop, and its
total, given beside the solved drop, checks the estimates.

====  ==============  ======  ====  ====  ===  ====  ========
Rail  Memory          Solved  Path  M4    V4   M5    V5 to M9
====  ==============  ======  ====  ====  ===  ====  ========
VDD   ``u_deskew14``  48.8    48.4  14.1  7.4  23.5  3.4
VDD   ``u_deskew6``   47.6    47.1  14.7  7.1  17.1  8.3
VDD   ``u_deskew5``   47.5    47.3  13.2  7.2  24.6  2.3
VSS   ``u_deskew5``   49.2    48.4  15.9  8.0  16.3  8.3
VSS   ``u_deskew4``   46.7    45.4  10.7  8.6  17.1  8.9
VSS   ``u_deskew0``   43.1    41.6  9.9   8.4  12.2  11.1
====  ==============  ======  ====  ====  ===  ====  ========

Figures are in mV. Between 73% and 95% of the drop arises in the memory's
own M4 pins, its V4 cuts and the single M5 strap over it, and the V5 to M9
grid adds at most 11.1 mV. More feed points would therefore
help little at this count. More M5 straps of each rail over the deskew
memories would shorten both the M4 run and the strap's load, but this was
not tried.

6. Not done or not checked
==========================

* The map and the split read one sign-off run (run 21) and no other.
* The branch resistances are estimates: a wire is taken across the narrow
  side of the widest shape that holds it, and a via's cuts are shared
  evenly among the branches that the solver made of it. The split holds
  only as far as the path totals agree with the solved drops, within
  0.2 to 1.5 mV here.
* The rails below M4 are left out of the path search, since their via
  arrays shared evenly give false short cuts, and the memories' current
  does not pass through them.
* No grid change was tried at sign-off's count.
