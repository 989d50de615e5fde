=====================================
Count and capture paths of the top
=====================================

Run 2 missed setup by 195.5 ps on 698 endpoints of the count bank and the
capture stream. Four RTL changes followed, each judged at placement.

==============================================================  ========  ========  =========
Change                                                          WNS (ps)  TNS (ps)  Endpoints
==============================================================  ========  ========  =========
Before (run 2)                                                  -195.5    -36117    698
Freeze only on the count clock gates, split adders, early flag  -51.5     -963.4    32
Errored-lane counts per four lanes registered at edge 4         -6.6      -128.2    41
Rotating priority held as a 16-bit mask                         -1.1      -17.7     25
Lane flags cleared at edge 4, no valid gate after it            -0.8      -3.5      8
==============================================================  ========  ========  =========

The freeze now reaches the counts only through the enables of their clock
gates. An error or dropped count adds its increment into its low byte and
takes the high 24 bits or their successor by that byte's carry. A
registered flag marks the last add before the bit count saturates, in place
of an all-ones check. The proof of the count bank still closes with the
flag's invariant added. The intermediate runs were made on a private copy of
the flow, and only the last one (run 4, commit c07a13d) was repeated in the
project's build. Its remaining 8 endpoints lie within 1 ps, where repair
stops, and the synthesis target of 888 ps leaves no margin for the clock
tree, which is the next item for this level.
