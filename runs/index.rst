===================
Thrasher-ED Runs
===================

Every run that decided something is listed below, failed ones too. Slack is
at the SS corner in mode ``fast``, with ideal clocks up to placement and
propagated clocks after the tree. Area is the placed standard-cell area, or
for the top the design area with macros and partitions. A dash means that
the stage of the run does not give the figure.

===  ========  ===========  ==========  ========  ========  ========  ========  =====  ===========
Run  Commit    Level        Stage       WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
===  ========  ===========  ==========  ========  ========  ========  ========  =====  ===========
1    eb1581b   lane_group   place       +41.5     0         \-        \-        \-     1372
2    eb1581b   thrasher_ed  place       -195.5    -36117    \-        \-        \-     21686
3    9fda11b   lane_group   place       +41.5     0         \-        \-        \-     1372
4    c07a13d   thrasher_ed  place       -0.8      -3.5      \-        \-        \-     21612
===  ========  ===========  ==========  ========  ========  ========  ========  =====  ===========

The records that follow give the cause and the fix behind each change:
"First placement of both levels" (runs 1 and 2), "Supply pins of repair
buffers" (run 3) and "Count and capture paths of the top" (run 4).
