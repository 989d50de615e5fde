# Thrasher-ED

Thrasher-ED is the 16-lane deskewing error detector of a parallel-bus bit
error ratio tester, built in ASAP7 for a 1.125 GHz core clock. It takes four
groups of four 32-bit lanes from the deserializer array, finds each lane's
bit alignment and lane number from the generator's marker, removes up to 28
words of skew and any lane order, and compares all 16 lanes against their
stored patterns, 512 bits in every core cycle. Errored words leave on a
64-bit valid/ready stream, and counts, pattern memory and the rate mode are
reached over AXI4-Lite. The top level `thrasher_ed` holds four copies of the
hardened partition `lane_group`, 16 deskew register files and 4 pattern
memories.

![Placed top level](doc/images/thrasher_ed_place.png)

The picture shows the placed top (run 4 of the run table, commit c07a13d):
the four partitions along the south edge, the deskew buffers above them, the
crossbar band and the east block with the pattern memories. It is generated
by `make picture`.

## Status

The design is **not signed off**. Both levels are synthesized at full size
and placed on the planned floorplan at the mission clock. Scan, the clock
trees, routing, GDS and the sign-off runs of every mode are the next stage.
The targets below give the measured figure where one exists, with the run
that made it.

Verification stands as follows, from the sign-off runs of commit f6257f0:

* The bench's twelve runs pass on the RTL in the sign-off `bench` check of
  both levels (the partition is tested where it stands, in the top's bench).
* The cover check reaches 35 of the 36 RTL covers. `c_marker_realign` is not
  reached and stands in `signoff/pending` with its reason.
* The sign-off `mutants` check passes on the partition, with 29 of 30
  caught and 19 of 20 in control logic. At the top it passes the
  control-logic bar and misses the bar of 85% over all modules by one
  mutant, 25 of 30, and stands in `signoff/pending` with its five survivors,
  which are equivalent by reasoning or not visible at the ports in
  functional mode.
* The count bank's carry, saturation, snapshot and clear properties are
  proved unbounded on smtbmc with z3 (`make formal`, outside CI).
* Gate simulation, equivalence, crossings and every layout, timing and deck
  check of the sign-off command have not been run yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, mode `fast`, placed, ideal clocks | within about 5% of 888.88 ps | `lane_group` +41.5 ps, `thrasher_ed` -0.8 ps | runs 3 and 4, commits 9fda11b and c07a13d |
| Setup and hold in `fast`, `slow`, `shift`, routed | met | not run | open |
| Throughput, FAST | 576 Gb/s (512 bits a cycle) | 512 bits a cycle, 576 Gb/s | sign-off bench run `workload`, commit 79a5c25 |
| Throughput, SLOW | 412.5 Gb/s | 512 bits a cycle, 412.5 Gb/s | sign-off bench run `slow`, commit 79a5c25 |
| Live rate switches | 100, no `core_clk` phase under 444 ps, counts intact | 100, shortest `axi_clk_out` high phase 444.4 ps, counts intact | bench run `switch`, commit 79a5c25 |
| `core_clk` skew and insertion | 100 ps, 590 ps | no tree yet | open |
| `grp_clk` skew and insertion | 80 ps, 300 ps | no tree yet | open |
| `axi_clk` insertion | 420 ps | no tree yet | open |
| Partition utilization | 58% | 56.9% placed | run 3 |
| Channels between partitions | at most 12 um | 4.32 um | run 4 |
| SLVT share | at most 25% | 5.4% `lane_group`, 4.1% `thrasher_ed`, placed | runs 3 and 4 |
| Static IR drop | 3% per rail (0.5% + 2.5%) | not run | open |
| Cells | about 20,000, 18,000 and 98,000 in all (estimates) | 9,647, 26,048 and 64,636 in all, synthesized | runs 1 and 4 |

## Tools

The project needs the `signoff` command, which is the project's sign-off,
and Yosys (with `read_slang`), OpenROAD, Verilator 5, SymbiYosys with z3,
and Python with the KLayout module. The ASAP7 platform is read where it is
installed (`$FLOW_HOME/platforms/asap7`).

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks `lock`, `design`, `bench` and `mutants` on both levels and the cover
check, takes the partition through placement with the project's checks of
the placed design and of the floorplan and scan settings (and shows both
checks failing on a damaged copy), and runs `signoff run --early` on both
levels. It takes longer than the 20 minutes aimed at: 23 and 26 minutes in
two runs from a fresh clone, at commits 2964324 and dbb039c, mostly in the
mutant check and in building the bench with Verilator (about 4 minutes a
build).

| Command | What it does |
|---|---|
| `make place LEVEL=lane_group` | synthesis, floorplan, power grid and placement of the partition |
| `make place LEVEL=thrasher_ed` | the same for the top, after the partition's abstract |
| `make formal` | proof of the counter and snapshot unit on smtbmc with z3 |
| `make bench` | the sign-off `lock`, `design`, `bench` and `mutants` checks of both levels |
| `make covers` | every RTL cover reached by the bench, misses as listed in `signoff/pending` |
| `make early` | the early sign-off of both levels |
| `make picture` | the layout picture above |

Each stage reruns when the content of its inputs changes. `build/` may be a
link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | design plan, interface specification, review table |
| `rtl/` | SystemVerilog of the wrappers, the partition and the top |
| `sim/` | own simulation models of the macros and kit cells |
| `model/`, `tb/` | reference model and self-checking testbench |
| `formal/` | proof of the count bank |
| `constraints/` | SDC of each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `signoff/` | sign-off configurations and the specification's limits |
| `tests/` | the project's own checks and their damaged test inputs |
| `runs/` | the table of runs and a record of each run that decided something |
