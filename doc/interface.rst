=====================================
Thrasher-ED Interface Specification
=====================================

Thrasher-ED receives 16 lanes of 32-bit words from the deserializer array in
four groups, each with its own word clock. Every lane carries the generator's
stored 256-word frame, which begins with a marker naming the lane. The block
locks to every lane, removes the skew and the lane order, and compares each
logical lane against its own frame in pattern memory. The error counts are
read over AXI4-Lite, and the errored words are sent as 64-bit beats on the
capture stream.

In normal use the pattern memory is loaded while CONTROL.ENABLE is 0, the
rate is set in RATE, and ENABLE is then set. The block waits for every lane
to lock, measures the lane numbers and delays in one frame, and compares from
the next frame on. Counts are read after a snapshot. This document gives what
is seen at the ports and registers of both levels. Clock periods, the
floorplan and the internal budgets are given in the Thrasher-ED Design Plan.


1. Lane format
==============

1.1 Words and frames
--------------------

A lane carries 32-bit words, and bit 0 of a word is the first bit on the
line. The generator repeats a 256-word frame whose word 0 is the marker. The
deserializer delivers words with an unknown bit offset k (0 to 31). The lane
logic keeps a 64-bit window {w[n], w[n-1]}, with w[n] in bits 63:32, and the
aligned word is window[k +: 32]. The word boundaries as sent are recovered
exactly when the locked offset equals the true offset.

The deserializer interleaves its lanes bit by bit. Bit b of lane l of group N
is ``grpN_data[4b + l]`` at the top and ``des_data[4b + l]`` at the
partition. Physical lane p = 4N + l.

1.2 Marker
----------

The marker word has the fields below. For example, the marker of lane 5 is
0xB74E1D5A.

=====  ===========  =========================================
Bits   Field        Value
=====  ===========  =========================================
31:8   sync         0xB74E1D
7:4    lane         lane number n, 0 to 15
3:0    check        ~n
=====  ===========  =========================================

A window matches the marker when its sync field is exact and bits 3:0 equal
the inverse of bits 7:4. The stored frames, in pattern memory and in the
generator, must hold no other match at any bit offset, including windows that
straddle two words. A frame that does makes every hunt see two matches, and
the lane never locks.

The pattern memory holds each logical lane's whole frame, marker included, so
the marker word is compared like any other word.


2. Ports
========

2.1 Top level
-------------

The ports of ``thrasher_ed`` are listed below in the order of the module
header. Resets are active low. Each group N (0 to 3) has its own
``grpN_clk``, ``grpN_rst_n`` and ``grpN_data``.

==================  ===  =====  ===============  ================================================
Port                Dir  Width  Clock            Function
==================  ===  =====  ===============  ================================================
``clk_a``           in   1                       PLL A, FAST source
``clk_b``           in   1                       PLL B, SLOW source
``core_rst_n``      in   1      asynchronous     core reset
``grpN_clk``        in   1                       word clock of group N
``grpN_rst_n``      in   1      asynchronous     reset of group N
``grpN_data``       in   128    ``grpN_clk``     four interleaved lanes of group N
``cap_data``        out  64     ``core_clk``     capture beat
``cap_valid``       out  1      ``core_clk``     beat valid
``cap_ready``       in   1      ``core_clk``     beat accepted
``axi_clk_out``     out  1                       forwarded ``axi_clk``, clocks the AXI fabric
``axi_rst_n``       in   1      asynchronous     reset of the AXI slave
``axi_awaddr``      in   16     ``axi_clk``      write address
``axi_awvalid``     in   1      ``axi_clk``      write address valid
``axi_awready``     out  1      ``axi_clk``      write address accepted
``axi_wdata``       in   32     ``axi_clk``      write data
``axi_wstrb``       in   4      ``axi_clk``      byte strobes
``axi_wvalid``      in   1      ``axi_clk``      write data valid
``axi_wready``      out  1      ``axi_clk``      write data accepted
``axi_bresp``       out  2      ``axi_clk``      write response
``axi_bvalid``      out  1      ``axi_clk``      write response valid
``axi_bready``      in   1      ``axi_clk``      write response accepted
``axi_araddr``      in   16     ``axi_clk``      read address
``axi_arvalid``     in   1      ``axi_clk``      read address valid
``axi_arready``     out  1      ``axi_clk``      read address accepted
``axi_rdata``       out  32     ``axi_clk``      read data
``axi_rresp``       out  2      ``axi_clk``      read response
``axi_rvalid``      out  1      ``axi_clk``      read data valid
``axi_rready``      in   1      ``axi_clk``      read data accepted
``scan_clk``        in   1                       shift clock
``scan_mode``       in   1      static           test clocking, 1 in ``shift``
``scan_en``         in   1      static           shift enable, 1 in ``shift``
``scan_in``         in   16     ``scan_clk``     chain inputs
``scan_out``        out  16     ``scan_clk``     chain outputs
==================  ===  =====  ===============  ================================================

2.2 Partition
-------------

The ports of ``lane_group`` are listed below. The partition takes the
parameter ``MARKER_OFFSETS`` (8, 16 or 32). Lane l of a partition uses bit l
of every 4-bit port, bits 32l+31 to 32l of ``lane_word`` and bits 5l+4 to 5l
of ``lane_offset``.

==================  ===  =====  ==============  =========================================================
Port                Dir  Width  Clock           Function
==================  ===  =====  ==============  =========================================================
``grp_clk``         in   1                      word clock
``grp_rst_n``       in   1      asynchronous    reset of the ``grp_clk`` logic, synchronized inside
``des_data``        in   128    ``grp_clk``     four interleaved lanes
``core_clk``        in   1                      core clock, and ``scan_clk`` in ``shift``
``core_rst_n``      in   1      ``core_clk``    synchronous reset of the core side, from the top
``relock``          in   1      ``core_clk``    one-cycle pulse, every lane drops lock and hunts
``fifo_restart``    in   1      ``core_clk``    one-cycle pulse, starts the FIFO restart handshake
``lane_word``       out  128    ``core_clk``    aligned words
``lane_marker``     out  4      ``core_clk``    the word is the lane's marker, accepted by the locked
                                                check
``lane_valid``      out  4      ``core_clk``    a word is read from the FIFO in this cycle, all four
                                                bits together
``lane_locked``     out  4      ``core_clk``    lane locked, synchronized
``lane_dup``        out  4      ``core_clk``    the last hunt saw two or more matches, synchronized
``lane_offset``     out  20     ``core_clk``    locked bit offset, held while locked
``fifo_error``      out  1      ``core_clk``    FIFO overflow or underflow, held until the next restart
                                                handshake completes
``scan_mode``       in   1      static          test clocking
``scan_en``         in   1      static          shift enable
``scan_in``         in   4      ``scan_clk``    chain inputs
``scan_out``        out  4      ``scan_clk``    chain outputs
==================  ===  =====  ==============  =========================================================

Every ``core_clk`` output of the partition is driven by a register, and every
``core_clk`` input feeds a register, so each side of the boundary holds half
of the core period.

2.3 Port timing
---------------

The timing at the top's pins is given below for ``fast`` and ``slow``. Input
delays give the earliest and latest change after the reference edge, and
output delays the time the receiver needs before the next edge.

=============================  ======  ================================  ==============================
Ports                          Kind    Reference                         Delay
=============================  ======  ================================  ==============================
``grpN_data``                  input   ``grpN_clk`` rising at its pin    250 ps to 400 ps
``cap_ready``                  input   ``core_clk``                      0 ps to 400 ps
``cap_data``, ``cap_valid``    output  ``core_clk``                      400 ps
AXI inputs                     input   ``axi_clk_out`` rising at its     0 to 50% of the ``axi_clk``
                                       pin                               period
AXI outputs                    output  ``axi_clk_out`` rising at its     50% of the ``axi_clk`` period
                                       pin
every port in ``shift``        both    ``scan_clk``                      50% of the ``scan_clk`` period
=============================  ======  ================================  ==============================

The capture block is clocked from the same core clock with a matching
insertion, so the capture stream is timed against ``core_clk`` as it reaches
the block's own registers. The partition's ``des_data`` has the same window
as the top's pins, because the top adds only the wire from the die edge.


3. Registers
============

3.1 Map
-------

The registers are 32 bits wide at word-aligned byte addresses. Address bits
1:0 are ignored. Unused bits read 0. In the map below, p is a physical lane
and l a logical lane, both 0 to 15.

===================  ===================  ======  ==================================================
Address              Name                 Access  Content
===================  ===================  ======  ==================================================
0x0000               CONTROL              RW      enable and commands, table below
0x0004               RATE                 RW      bit 0 SLOW, 0 runs ``clk_a``, 1 runs ``clk_b``
0x0008               STATUS               RO      state flags, table below
0x000C               LANE_LOCKED          RO      bit p is ``lane_locked`` and bit 16 + p is
                                                  ``lane_dup`` of physical lane p
0x0010               REALIGN_COUNT        RO      realignments started from comparing since
                                                  CLEAR, saturating at 2^32 - 1
0x0040 + 4p          LANE_INFO[p]         RO      physical lane p, table below
0x0100 + 4l          ERROR_COUNT[l]       RO      snapshot of logical lane l's error count
0x0140               BIT_COUNT_LO         RO      snapshot of bit count bits 31:0
0x0144               BIT_COUNT_HI         RO      snapshot of bit count bits 47:32 in bits 15:0
0x0148               DROPPED_COUNT        RO      snapshot of the dropped-capture count
0x4000 to 0x7FFC     PATTERN              RW      pattern memory, section 3.3
===================  ===================  ======  ==================================================

Every register is cleared by the core reset, except PATTERN, whose contents
are kept. CONTROL has the fields below.

====  ==========  ===============================================================
Bit   Field       Function
====  ==========  ===============================================================
0     ENABLE      1 aligns and compares, 0 stops comparing and stays idle
1     SNAPSHOT    write 1 to copy the counts into the snapshot, reads 0
2     CLEAR       write 1 to clear the live counts and sticky flags, reads 0
3     RELOCK      write 1 to make every lane drop lock and realign, reads 0
====  ==========  ===============================================================

STATUS has the fields below.

====  ==============  ==============================================================
Bit   Field           Meaning
====  ==============  ==============================================================
0     COMPARING       the block is comparing
1     SATURATED       the bit count has saturated, sticky until CLEAR
2     LANE_MAP_ERROR  a measured frame was not a permutation, sticky until CLEAR
3     RATE_BUSY       a rate change is in progress
4     CLOCK_SLOW      ``clk_b`` is the source now running
====  ==============  ==============================================================

LANE_INFO[p] has the fields below. The fields other than LOCKED hold the
values of the last measurement.

=====  ======  ===================================================================
Bits   Field   Meaning
=====  ======  ===================================================================
3:0    NUMBER  lane number found in the marker
8:4    OFFSET  locked bit offset
13:9   DELAY   deskew delay in words, the marker's write address distance behind
               the earliest lane
16     LOCKED  lane locked
=====  ======  ===================================================================

3.2 Access rules
----------------

The slave takes one outstanding write and one outstanding read. The write
address and write data can come in either order. A write's effect is visible
to every read accepted after its response. The response codes are below.

=========  ======  ================================================================
Response   Code    Given for
=========  ======  ================================================================
OKAY       0b00    every other access, writes to read-only registers (ignored)
SLVERR     0b10    PATTERN while enabled or comparing, RATE during a change, an
                   access that takes effect while the core logic is in reset
DECERR     0b11    an address outside the map, read data 0
=========  ======  ================================================================

An access that gets SLVERR or DECERR changes nothing and reads 0. For CONTROL
and RATE only byte 0 is written, and a write with ``axi_wstrb[0]`` at 0 is
ignored.

3.3 Pattern memory
------------------

The PATTERN byte address of word w (0 to 255) of logical lane l is
0x4000 + 1024 x l + 4 x w. The word lies in row w of the pattern macro
numbered l div 4, in bits 32 x (l mod 4) + 31 to 32 x (l mod 4). A write is a read-modify-write of the
128-bit row that honours ``axi_wstrb``. Pattern memory is reached only while
CONTROL.ENABLE is 0 and STATUS.COMPARING is 0, because the compare reads the
single-port macros in every cycle. After writing ENABLE to 0, software waits
for COMPARING to fall before it reaches pattern memory.


4. Lock
=======

Each lane of a partition hunts and locks on its own. A hunt checks
``MARKER_OFFSETS`` (M) bit offsets of every window in every ``grp_clk``
cycle. In frame i of the hunt it checks offsets iM to iM + M - 1, so a hunt
lasts 32/M frames of 256 cycles and covers every offset at every word
position. The hunt counter runs regardless of where the marker lies. At the
end of a hunt the lane does as below.

=================  ==========================================================
Matches in hunt    Result
=================  ==========================================================
exactly one        lock at that offset and frame phase
none               start a new hunt
two or more        set ``lane_dup`` and start a new hunt
=================  ==========================================================

``lane_dup`` stays set until a hunt ends with exactly one match.
``lane_locked`` rises at most 32/M frames after the hunt starts, plus its
synchronizer. The times for each value of M are derived in the Design Plan,
section 3.4.

While a lane is locked, a check at the locked offset examines word 0 of every
frame. It accepts the marker if the word differs from the marker seen at lock
in at most 4 bits. An accepted marker sets ``lane_marker`` with that word and
clears the miss count. A word that is not accepted adds one to the miss count.
The lane drops lock and starts a new hunt on any of the events below:

* 8 missed markers in a row,
* a ``relock`` pulse,
* an overflow of its group's FIFO,
* a reset of its group.

A ``relock`` pulse in the cycle in which a hunt ends starts a new hunt, and
the hunt's result is discarded.


5. Alignment and comparison
===========================

5.1 Sequence
------------

The top aligns the lanes through the states below.

===========  ===================================================================
State        Action and exit
===========  ===================================================================
IDLE         CONTROL.ENABLE is 0 or a rate change is in progress. Leaves for
             WAIT_LOCK when ENABLE is 1 and no change is in progress.
WAIT_LOCK    waits until all 16 ``lane_locked`` are high
RESTART      pulses ``fifo_restart`` to every group (section 8) and waits until
             all 16 ``lane_valid`` are high
MEASURE      for one frame, records every physical lane's lane number and the
             deskew write address of its marker
check        the 16 lane numbers must be a permutation of 0 to 15. Otherwise
             LANE_MAP_ERROR is set, ``relock`` is sent and the block returns to
             WAIT_LOCK.
COMPARE      all reads start at the marker entries of the next frame, with one
             shared read sequence
===========  ===================================================================

If a lane shows no accepted marker within the measurement frame, the
measurement is repeated with the next frame. In COMPARE, logical lane l is
compared with pattern lane l at frame word w, one word of every lane in every
core cycle. The word index counts the compared words since comparing started,
with word 0 of the first compared frame as index 0. It is 28 bits wide and
wraps.

5.2 Realignment
---------------

The events below stop comparing and restart the alignment. Comparing stops
and every count freezes in the core cycle in which the event is seen, and
words still in the pipeline are not counted. ``fifo_error`` is acted on only
in MEASURE and COMPARE, because the restart handshake clears it.

=  ===============================================================  ========  ==========
#  Event                                                            Relock    Next state
=  ===============================================================  ========  ==========
1  a lane drops lock                                                no        WAIT_LOCK
2  ``fifo_error`` from any group                                    no        WAIT_LOCK
3  CONTROL.RELOCK written 1                                         yes       WAIT_LOCK
4  a rate change (section 7)                                        yes       IDLE
5  one logical lane's marker flag missing on frame word 0 at the    yes       WAIT_LOCK
   crossbar output in 8 consecutive frames
6  CONTROL.ENABLE written 0                                         no        IDLE
=  ===============================================================  ========  ==========

A missing flag in fewer than 8 consecutive frames does not stop comparing,
and the marker word is compared and counted as received. REALIGN_COUNT adds
one for every realignment started from COMPARE.

The deskew buffers absorb 28 words of skew between lanes with any bit
offsets, as derived in the Design Plan, section 3.3.


6. Counts and capture
=====================

6.1 Counts
----------

The counts below change only while the block is comparing, once in each
compared cycle. There is one error count for each logical lane.

=================  ======  ====================================================
Count              Bits    Update in each compared cycle
=================  ======  ====================================================
error count        32      adds the number of set bits in the lane's error
                           mask, saturates at 2^32 - 1 alone
bit count          48      adds 512
dropped count      32      adds the errored words not pushed into the capture
                           FIFO, saturates at 2^32 - 1 alone
=================  ======  ====================================================

The error mask of a word is the received word XOR the expected word. In a
compared cycle that finds the bit count above 2^48 - 513, the bit count
becomes 2^48 - 1 and SATURATED is set. From that cycle on, that cycle
included, no count changes until CLEAR. At 512 bits a cycle this happens
after 2^39 compared cycles, about 489 s in FAST and 682 s in SLOW.

A snapshot (CONTROL.SNAPSHOT) copies the 16 error counts, the bit count and
the dropped count in one core cycle, with the values they hold before that
cycle's update. Reads of ERROR_COUNT, BIT_COUNT_LO, BIT_COUNT_HI and
DROPPED_COUNT return the snapshot, so a 48-bit bit count read in two parts is
coherent. CLEAR sets the live counts, REALIGN_COUNT, SATURATED and
LANE_MAP_ERROR to 0 and leaves the snapshot as it is.

6.2 Capture stream
------------------

A capture beat has the fields below.

=====  ============  ======================================================
Bits   Field         Content
=====  ============  ======================================================
31:0   mask          error mask, received XOR expected
35:32  lane          logical lane
63:36  index         word index since alignment
=====  ============  ======================================================

Errored words enter a 16-entry capture FIFO, at most one in each cycle. The
word pushed is taken from the erroring logical lanes in rotating order,
starting after the last lane pushed, and from lane 0 after reset. Every other
errored word of that cycle, and every errored word while the FIFO is full, is
counted in the dropped count, so the counts stay exact while the capture is a
sample. The FIFO is full when it holds 16 beats at the start of the cycle,
even if a beat leaves in that cycle. SATURATED does not stop the capture.

The stream uses a valid/ready handshake. A beat is transferred on a
``core_clk`` edge with ``cap_valid`` and ``cap_ready`` both high, and
``cap_data`` is held while ``cap_valid`` is high and ``cap_ready`` is low.
``cap_valid`` is low and ``cap_ready`` is ignored during the core reset, and
from a rate write until the block compares again. A realignment for any other
cause leaves the beats in the FIFO to drain.


7. Rate change
==============

A write to RATE with a value different from the current one, while no change
is in progress, changes the rate as below.

====  ========================================================================
Step  Event
====  ========================================================================
1     In the core cycle of the write, comparing stops, every count freezes,
      ``cap_valid`` falls, the capture FIFO is emptied without counting, and
      RATE_BUSY is set.
2     After the 5-stage pipeline has drained, at least 6 cycles later, the
      clock control drops the old source's enable.
3     ``core_clk`` and ``axi_clk`` pause and restart on the new source.
      CLOCK_SLOW shows the new source.
4     16 cycles of the new clock later, every group gets ``relock`` and
      RATE_BUSY clears.
5     If ENABLE is 1, the block realigns from WAIT_LOCK (section 5).
====  ========================================================================

During a change the phases of ``core_clk`` keep the bound derived in the
Design Plan, section 2.2, and the pause lasts at most 4 periods of each
source, 8.52 ns in all. Counts from before the change are kept. The
deserializer changes the rate of each group on its own, at different times,
and FIFO errors during the change are cleared by the restart handshake
before the next measurement.

A RATE write during a change gets SLVERR and changes nothing. A RATE write of
the current value gets OKAY and does nothing. Other writes take effect as
usual during a change, and the realignment waits until RATE_BUSY clears. The
response to the RATE write itself can come after the pause.


8. FIFO restart handshake
=========================

Each group's FIFO holds 8 entries of four 33-bit lanes (word and marker flag)
and crosses from ``grp_clk`` to ``core_clk`` with Gray pointers. A
``fifo_restart`` pulse empties it on both sides and restarts reading through
the steps below.

====  ==========  ==============================================================
Step  Side        Action
====  ==========  ==============================================================
1     core        stops reading (``lane_valid`` low) and raises the request
2     write       sees the request, sets its write pointer to 0, holds writes and
                  raises the acknowledge
3     core        sees the acknowledge, resets its read pointer and its view of
                  the write pointer, and drops the request
4     write       sees the request fall, releases writes and drops the
                  acknowledge
5     core        sees the acknowledge fall, then starts reading when the
                  synchronized occupancy reaches 2 and reads in every cycle after
====  ==========  ==============================================================

Every crossing of the request and the acknowledge goes through a two-flop
synchronizer. A ``fifo_restart`` pulse during a handshake is ignored. An empty
read after reading has started is an underflow, and a write into a full FIFO
is an overflow. Both raise ``fifo_error``, which stays high until the
next handshake completes, and an overflow also makes the group's lanes drop
lock. After an overflow or underflow no word crosses until the next handshake
completes. A reset of either side returns that side to its idle level, and
the other side completes the handshake by levels, so no reset alone can hang
it.

The top runs the handshake before every measurement, so it follows every
single-domain reset, overflow, underflow and rate change. Reading then starts
from the same occupancy in every group, and the FIFO latencies differ by at
most one word.


9. Resets
=========

Each reset is active low, asynchronous at its pin and synchronized in its own
domain before use. Every register is reset synchronously. Each reset acts
alone as below and must stay low for at least its minimum time while its
clocks run.

================  ================================================  ===================
Reset             Clears                                            Minimum low time
================  ================================================  ===================
``core_rst_n``    clock control (selects ``clk_a``), every          40 ns
                  ``core_clk`` and ``axi_clk`` register except the
                  AXI slave's handshake and response state, the
                  partitions' FIFO read sides. RATE becomes FAST,
                  CONTROL 0, counts and snapshot 0. Pattern memory
                  contents are kept.
``axi_rst_n``     the AXI slave's handshake and response state      16 ``axi_clk_out``
                  alone                                             periods
``grpN_rst_n``    group N's ``grp_clk`` logic. Its lanes drop lock  16 ``grpN_clk``
                  and hunt again, and its FIFO write side stops     periods
                  and waits for the restart handshake.
================  ================================================  ===================

No port accepts a transfer while the logic behind it is in reset. The rules
that follow from this are listed below.

* ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while
  ``axi_rst_n`` is active and while the core reset, as seen in ``axi_clk``, is
  active. They fall before the core logic enters reset, and rise within 16
  ``axi_clk_out`` periods after the reset pin rises.
* Every AXI access accepted before a core reset gets its response. It gets
  SLVERR, and changes nothing, if the core logic is in reset when it would
  take effect. The AXI response state is reset only by ``axi_rst_n``.
* ``axi_rst_n`` is asserted together with the fabric's reset. Responses
  outstanding at that time are abandoned, and a write already passed to the
  core logic can still take effect.
* ``cap_valid`` is low during the core reset.
* The FIFO write sides keep writing through a core reset and overflow, so
  every lane drops lock and hunts again before the first alignment after it.
* On a group reset, the core side of that group's FIFO stops reading and
  raises ``fifo_error`` before the write side enters reset, so no word
  written after the reset started is compared. The top sees the loss of lock
  and realigns, and the counts stay exact.

``axi_clk`` keeps running through the core reset, so the ``axi_clk`` logic
sees at least 3 edges of it. The 40 ns of ``core_rst_n`` cover the worst case
below, a reset that arrives while ``clk_b`` is running, with twice the time
it needs.

==========================================================  ========  =========
Step                                                        Periods   Time (ns)
==========================================================  ========  =========
reset synchronized in ``clk_b``, ``clk_b`` gate closed      4 clk_b        4.96
closed gate seen in ``clk_a``, ``clk_a`` gate opened        4 clk_a        3.56
core reset synchronizer                                     3 core         2.67
AXI ready lowered, then core logic in reset                 2 axi          3.56
3 ``axi_clk`` edges with the ``axi_clk`` logic in reset     3 axi          5.33
total                                                                     20.08
==========================================================  ========  =========


10. Requests that meet
======================

Where two requests can meet on one address or resource, the outcome is the
one given below.

==  ============================================  ==============================================
#   Case                                          Outcome
==  ============================================  ==============================================
1   AXI read and write of the same address        the read returns the value before the write,
    accepted in one ``axi_clk`` cycle             including the effect of SNAPSHOT or CLEAR
2   AXI reads and writes of different addresses   order free
3   PATTERN access while ENABLE is 1 or while     SLVERR, read data 0, memory unchanged
    comparing
4   RATE write while RATE_BUSY is 1               SLVERR, nothing changes
5   RATE write of the current value               OKAY, nothing changes
6   snapshot in a compared cycle                  the snapshot takes the counts before that
                                                  cycle's update, and the live counts take the
                                                  update
7   SNAPSHOT and CLEAR in one write               the snapshot takes the counts before the clear
8   CLEAR in a compared cycle                     the live counts become 0 and that cycle's
                                                  update is discarded
9   the bit count saturates                       the bit count becomes 2^48 - 1, SATURATED is
                                                  set, and no count changes in that cycle
10  several lanes err in one cycle                one word is pushed in rotating order, and the
                                                  others add to the dropped count
11  errored word while the capture FIFO is full   added to the dropped count, even if a beat
                                                  leaves in that cycle
12  ``relock`` in the cycle in which a hunt ends  a new hunt starts, and the hunt's result is
                                                  discarded
13  ``fifo_restart`` during a handshake           ignored
14  CONTROL.RELOCK while ENABLE is 0              the lanes relock, and nothing is aligned
15  AXI access during a core reset                not accepted, or SLVERR if accepted before the
                                                  reset
==  ============================================  ==============================================
