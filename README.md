# Bandundu-OD obstacle extractor

Bandundu-OD is the U-disparity obstacle extractor of a stereo SoC, built in IHP SG13G2 at 115 MHz. Four copies of
the hardened partition `disparity_histogram` each count one 480-column stripe of the 1920x1080 disparity map into a
U-disparity histogram held in four two-port SRAM banks. In vertical blank the top, `obstacle_extractor`, reads the
four histograms out, subtracts a per-disparity ground count, thresholds the excess, labels the 60x128 map into
8-connected blobs at `LANES` = 3 cells per clock and sends one 64-bit record per blob on a valid/ready stream. A
32-bit request/acknowledge port gives access to control, status, counters and the ground and threshold table.

![Routed top level](doc/images/obstacle_extractor_routed.png)

The picture shows the routed top built by make at commit 04859c7: the four signed-off partitions two by two
(their abstract views), and the band across the middle with the top's logic, the clock cells at its centre and the
two SRAMs turned upright, side by side, at its west end.

## Status

The design is **not signed off**. The partition `disparity_histogram` is signed off: `signoff run` on it prints
`SIGNOFF PASS` (29 checks, on the partition of commit f166afd, run again by `make signoff` at commit 8de516b, within
the figures recorded in `runs/signoff.csv`). The top `obstacle_extractor` is built end to end by make, with its
SRAMs upright at the band's west end, supply taps laid between two straps of their net, detailed routing with an
antenna round, and a repair stage (`eco`) on the extracted wires that routes the level again with two rounds of
diodes. Its full sign-off (every check, DRC and LVS to their end) on the build of commit 04859c7 prints
`SIGNOFF FAIL`: 27 checks pass, DRC, LVS, routing, antenna, hold in every mode, power, IR, gate simulation,
equivalence and crossings among them; it fails slack, clocks, electrical and record. Setup misses in `func` at the slow
corner (-0.789 ns, 23 endpoints, the worst in the labeling unit's update combine, where the extracted wires give
small gates slews of 2 ns and more), the electrical check finds 10 slew pins (worst 2.779 ns against 2.507, a clock gate's enable driven from 260 um away), 3 capacitance pins (328 fF against 300) and test_clk with no port buffer, and the clock check one register at 153.3 ps of clock slew at typical (limit 150). `record` fails because
`runs/signoff.csv` holds no row for the top: only a passing run is recorded. `runs/top_signoff_build.rst` lists
every check of this build and of the build before it (commit 8de516b), and what comes next.

Closed: the partition's sign-off; the top's DRC (the supply taps no longer break TopMetal2's slit and spacing
rules), LVS and routing (no short), antenna, hold, power and IR; scan shift through all 20 chains, the
reset check, the floorplan and scan rules, the physical figures and the IR budget across the levels. Open: the
top's setup in `func` (slow corner), its slew and capacitance pins, test_clk's port buffer, one register's clock
slew, and flat timing at `func` slow (-0.946 ns), which fails on the same setup paths.

The RTL is frozen at commit 3871d79. After freeze an RTL change needs a reason from a report, a review or a failing
test. The partition's outline is 802.16 x 1052.84 um and the top's die 1673.76 x 3085.80 um.

| target | specification | measured | run |
|---|---|---|---|
| clock | 115 MHz (8.695 ns) | signed off at 8.695 ns on the partition, slow and fast corners, 5% OCV | `signoff run signoff/disparity_histogram.toml` |
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks | `runs/partition_backend.rst`, `make signoff` at 8de516b |
| partition setup / hold, every mode | met | +0.829 / +0.035 ns | same run |
| top sign-off | `SIGNOFF PASS` | not signed off (04859c7): 27 checks pass; slack, clocks, electrical and record fail | `runs/top_signoff_build.rst`, `make signoff` at 04859c7 |
| top setup / hold, every mode | met | setup -0.789 ns in `func` (23 of 13,436 endpoints, slow), +0.516 ns in `capture` and `shift`; hold met in every mode (+0.050 ns worst) | same run |
| top DRC, LVS, antenna | clean | DRC clean (2,228 s), LVS matched, 0 antenna nets | same run |
| list latency (`LANES` = 3) | 1,024 + 7,680/3 = 3,584 clocks | 2,583 clocks on the workload, 2,933 on the worst map | `+test=workload`, `+test=dense` |
| bench runs on RTL | all pass | 10 of 10 pass at both levels | `signoff run --only bench` |
| mutants caught, partition | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 | partition sign-off |
| mutants caught, top | 85% of 30, 70% of 20 control | 26 of 30 (86.7%), 15 of 20 (75%) | top sign-off, 04859c7 |
| cells, partition | 12,500 (estimate) | 1,008 after synthesis | `runs/synthesis_lanes.rst` |
| cells, top own | 17,000 (estimate) | 39,288 after synthesis at `LANES` = 3 | top sign-off (`size`) |
| partition starting utilization | 56% of the core less macros and halos | 57.8% (79.9% with macros) | `scripts/physical_report.tcl` |
| top channels | at most 40 um | 29.4 um at every partition | `scripts/physical_report.tcl`, 04859c7 |
| hold buffers | under 10% of cell area | partition 1.74% (43 cells); top 0.48% (252 cells) | `scripts/physical_report.tcl` |
| clock skew at the registers | (reported) | top 0.501 ns slow, 0.223 ns fast (6,501 registers); sign-off 0.494 ns | `scripts/physical_report.tcl` |
| scan | 20 chains, 4 per region, within 5% | partition 81/83/81/81 (2.5%); top 1,625/1,624/1,623/1,624 (0.1%); all 20 chains shift through the final netlists of 04859c7 under the stagger | `scripts/scan_shift.py` |
| no control output unknown after reset | four-state simulation | passes on both levels' RTL and final netlists | `scripts/reset_check.py` |
| static IR drop | 2% at 1.25 times each workload (0.4% partition, 1.2% top at own power) | functional 0.850% (VDD, both levels summed at 1.25 times), top alone 0.515%; shift 0.829% with the top's worst slot 0.516% solved slot by slot; partition 0.165% functional, 0.152% in its own shift slot | sign-off `ir`, `scripts/shift_ir.tcl`, `scripts/ir_budget.py` |
| power | (reported) | top 57.54 mW on the workload (partitions at 11.56 mW each included) | top sign-off `power` |

The partition's figures come from commit f166afd, the top's from the build of commit 04859c7, and the bench and
mutant figures from the same sign-off run. `runs/README.rst` lists every run.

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

The flow needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout with its Python
module, Python 3.11 with numpy, GNU make, the IHP SG13G2 PDK under `$PDK_ROOT`, and the sign-off command `signoff`
(1.6 or later), which is the project's sign-off: only `SIGNOFF PASS` from it counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests and case check, bench, coverage and mutants on both levels, the self-tests of the project's own sign-off scripts, partition through global placement with the floorplan rules, and early sign-off of both levels' constraints |
| `make gds-disparity_histogram abstract-disparity_histogram` | the partition through scan, clock tree, routing, fill and GDS, and its LEF and Liberty at slow, typical and fast, one corner per session |
| `make gds-obstacle_extractor` | the top through synthesis, floorplan, scan, clock tree, global routing with repair, detailed routing with a round of diodes, repair on the extracted wires (clock nets split to the fanout limit, slew, capacitance, setup and hold repair, buffers on the nets that the extracted wires show near their limits) with a second route and two rounds of diodes (`eco`), fill and GDS, after the partition |
| `make -j6 signoff` | builds both levels to GDS, then runs `signoff run` on both levels and on their shift-power variants and the project's own checks side by side: scan shift through every chain, the four-state reset check, flat timing across the levels in every mode at both corners, the physical figures, the IR budget across the levels and the floorplan rules; each step's verdict and log are left in `build/signoff/steps/` |
| `make place` | synthesis, floorplan, power grid, pins and global placement of both levels |
| `tb/run_bench.sh` | builds the bench with Verilator and runs all ten runs |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the model |

Set `THREADS` to pin the thread count of the OpenROAD stages (default 4; the partition's figures come from 4 and
the top's from 12). Each stage reruns only when the content of its inputs changes. `PARTITION_FROZEN=1`
builds the top against the partition's views, chain file and GDS as they stand in the build folder.
