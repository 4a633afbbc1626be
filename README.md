# Bandundu-OD obstacle extractor

Bandundu-OD is the U-disparity obstacle extractor of a stereo SoC, built in IHP SG13G2 at 115 MHz. Four copies of
the hardened partition `disparity_histogram` each count one 480-column stripe of the 1920x1080 disparity map into a
U-disparity histogram held in four two-port SRAM banks. In vertical blank the top, `obstacle_extractor`, reads the
four histograms out, subtracts a per-disparity ground count, thresholds the excess, labels the 60x128 map into
8-connected blobs at `LANES` = 3 cells per clock and sends one 64-bit record per blob on a valid/ready stream. A
32-bit request/acknowledge port gives access to control, status, counters and the ground and threshold table.

![Placed top level](doc/images/obstacle_extractor_placed.png)

The picture shows the placed top of commit 48fc0f7: the four partitions two by two (their abstract views), with the
top's logic and its two SRAMs, back to back near the band's north edge, in the band across the middle.

## Status

The design is **not signed off**. The RTL of both levels, the reference model, the testbench and the constraints
of all three modes are in place, and both levels are placed at the real clock. The partition has been taken through
scan stitching, clock tree, routing and GDS, and `signoff` on it passes 26 checks (DRC, LVS, bench on the netlists,
mutants, power and IR among them) and fails two: 82 to 87 nets break the antenna rule, and the test-mode reset misses
its 4.0 ns bound by 0.158 ns at eight registers. The top has been taken through global routing only: its worst slack
on routed wires is -3.05 ns, set by the labeling unit's record file path (about 26 cell levels), which needs a
pipeline stage in the RTL. The top's clock tree, scan, routing, GDS, power and IR are not built yet.

| target | specification | measured | run |
|---|---|---|---|
| clock | 115 MHz (8.695 ns) | placed at 8.695 ns, slow corner, 5% OCV, 250 ps uncertainty | below |
| partition placed worst setup slack, `func` slow | within 5% of the period (-0.43 ns) | +0.919 ns | `make place-disparity_histogram` |
| top placed worst setup slack, `func` slow | within 5% of the period (-0.43 ns) | -0.010 ns | `make place-obstacle_extractor` |
| list latency (`LANES` = 3) | 1,024 + 7,680/3 = 3,584 clocks | 2,582 clocks on the workload, 2,932 on the worst map | `+test=workload`, `+test=dense` |
| bench runs on RTL | all pass | 10 of 10 pass at both levels | `signoff run --only bench` |
| mutants caught, partition | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 | `signoff run --only mutants` |
| mutants caught, top | 85% of 30, 70% of 20 control | 26 of 30, 15 of 20 | `signoff run --only mutants` |
| cells, partition | 12,500 (estimate) | 1,008 after synthesis | `runs/synthesis_lanes.rst` |
| cells, top own | 17,000 (estimate) | 36,081 after synthesis at `LANES` = 3 | `runs/synthesis_lanes.rst` |
| partition starting utilization | 56% of the core less macros and halos | 55.5% (78.9% with macros counted) | `scripts/check_floorplan.py` |
| top channels | at most 40 um | 36.2 um middle, 20 um others | `flow/obstacle_extractor.tcl` |
| hold, all modes | met, hold buffers under 10% of cell area | partition +0.050 ns with 36 hold buffers; top not run | `runs/partition_backend.rst` |
| top global route | no overflow, timing nearly met | 543 overflow, -3.05 ns on routed wires | `runs/top_congestion.rst` |
| static IR drop | 2% at 1.25 times each workload | not run yet | |
| scan | 20 chains, 4 per region, within 5% | partition 82/82/81/81 (1.2%); top not stitched | `runs/partition_backend.rst` |

Placement figures are from commit 48fc0f7, the bench and mutant figures from 5d3760e, and the back-end figures from the commits named in `runs/README.rst`, where every run is recorded.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `obstacle_pkg.sv` holds `LANES` and the sizes |
| `tb/` | the self-checking top-level testbench and `run_bench.sh` |
| `model/` | the bit-exact Python reference model |
| `tests/` | model unit tests, and `tests/cases/` with the bench's scenes and expected lists and their generator |
| `constraints/` | SDC per level: `func`, `capture`, `shift` for sign-off and `flow` for the implementation |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage |
| `signoff/` | sign-off configuration of each level, the specification's locked limits and the pending list |
| `designs/` | design description of each level for sign-off |
| `doc/` | specification, interface, labeling, constraints and the design review (reStructuredText) |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/` | the floorplan and scan rules check and the layout picture |

## Tools

The flow needs Yosys with `read_slang`, OpenROAD, Verilator 5, KLayout with its Python module, Python 3.11 with numpy,
GNU make, the IHP SG13G2 PDK under `$PDK_ROOT`, and the sign-off command `signoff` (1.6 or later), which is the
project's sign-off: only `SIGNOFF PASS` from it counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests and case check, bench and mutants on both levels, partition through global placement with the floorplan rules, and early sign-off of both levels' constraints |
| `make place` | synthesis, floorplan, power grid, pins and global placement of both levels |
| `make gds-disparity_histogram` | the partition through scan, clock tree, routing, fill and GDS |
| `make groute-obstacle_extractor` | the top's global route with congestion and routed-wire timing reports |
| `make abstract-disparity_histogram` | the partition's LEF and its Liberty at slow, typical and fast, one corner per session, from the routed partition (`ABSTRACT_STAGE=place` takes the placed one) |
| `tb/run_bench.sh` | builds the bench with Verilator and runs all ten runs |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the model |

Set `THREADS` to pin the thread count of the OpenROAD stages (default 4). Each stage reruns only when the content of
its inputs changes.
