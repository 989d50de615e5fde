================================
First placement of both levels
================================

Both levels were synthesized at full size and placed on the planned
floorplan at the mission clock (runs 1 and 2, commit eb1581b).

The partition synthesized to 9,647 cells with ``MARKER_OFFSETS`` = 32, the
largest setting and so the one nearest the estimate of 20,000 cells (8 gave
7,863 and 16 gave 8,221 in a first synthesis of the partition alone). The
partition outline was resized from its cell area at 58% to 47.088 x 53.46 um,
keeping the planned width so that each lane's strip lies under its deskew
buffer. The top synthesized to 26,434 cells besides its 24 macros and
partitions, and its die to 309.744 x 140.94 um. The partition placed at
+41.5 ps and the top at -195.5 ps::

    worst slack max -195.5
    tns max -36117.0
    Startpoint: u_register_file.rate_write_reg
    Endpoint: u_count_bank.dropped_count[23]_reg
    ...  place6941/Y (BUFx10_ASAP7_75t_SL)      31.1   75.2
    ...  rebuffer8003/Y (BUFx6f_ASAP7_75t_SL)   89.7  164.9
    ...  _41121_/Y (OA21x2_ASAP7_75t_SL)        19.4 1041.5

All 698 failing endpoints were on ``core_clk``, in the count bank and the
capture stream. The RATE write, which must freeze every count in its own
cycle, fanned out to every count register through the data path, ahead of
the dropped-word popcount, a 32-bit add and the saturation mux. The cause is
in the RTL, and the fix is the subject of "Count and capture paths of the
top".

The empty west half of the band and the logic packed around the crossbar
(picture in the README) were noted for the floorplan work of the next stage.
