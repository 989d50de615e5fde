==============================
Supply pins of repair buffers
==============================

The new check of placed levels failed on the partition at commit eb1581b::

    fail: supply pin place460/VDD is not on a POWER net
    fail: 740 more supply pins are not connected
    PLACED FAIL: lane_group place, 11 failed items

The power grid stage connects supplies once, and the buffers that
``repair_design`` and ``repair_timing`` add after it had none. Placement,
the clock tree stage and routing now end with ``global_connect``. Run 3
(commit 9fda11b) passed the check with timing unchanged at +41.5 ps.
