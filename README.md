# Bandundu-OD obstacle extractor

Bandundu-OD is the U-disparity obstacle extractor of a stereo SoC, built in IHP SG13G2 at 115 MHz. Four copies of
the hardened partition `disparity_histogram` each count one 480-column stripe of the 1920x1080 disparity map into a
U-disparity histogram held in four two-port SRAM banks. In vertical blank the top, `obstacle_extractor`, reads the
four histograms out, subtracts a per-disparity ground count, thresholds the excess, labels the 60x128 map into
8-connected blobs at `LANES` = 3 cells per clock and sends one 64-bit record per blob on a valid/ready stream. A
32-bit request/acknowledge port gives access to control, status, counters and the ground and threshold table.

![Routed top level](doc/images/obstacle_extractor_routed.png)

The picture shows the routed top built at commit 19dfadb and repaired by the stage of d6f4b0d: the four signed-off
partitions two by two (their abstract views), and the band across the middle with the top's logic, the clock cells
at its centre and the two SRAMs turned upright, side by side, at its west end.

## Status

The design is **not signed off**. The partition `disparity_histogram` is signed off: `signoff run` on it prints
`SIGNOFF PASS` (29 checks, on the partition of commit f166afd, run again by `make signoff` at commit 19dfadb, within
the figures recorded in `runs/signoff.csv`). The top `obstacle_extractor` was rebuilt by make at commit 19dfadb with
its SRAMs upright at the band's west end, where no partition has pins, and now routes with no global-route overflow
and no detailed-router marker. Its sign-off on that routed database passes clocks, hold in every mode, power,
IR, gate simulation, equivalence and crossings, and fails setup (-2.038 ns in `func`), slew, capacitance and clock
fanout, 22 antenna nets, one VDD-VSS short under a supply tap (routing and LVS), and DRC, which flags only the
supply taps' TopMetal2 (15 spacing and slot errors). The repair stage on the extracted wires (commit d6f4b0d) then
brought `func` setup to -0.778 ns (22 endpoints, in the labeling unit) and met setup in `capture` and `shift`, with hold still met, 5 antenna nets and no fanout miss, but one register's clock slew
of 183 ps against 150 ps. That repaired top had a partial sign-off run only (no DRC, gate simulation, power or IR).
The short is fixed in `flow/pdn.tcl` at commit 6c162a1, from the next rebuild on. `runs/top_upright_build.rst`
lists every check, what was run and what comes next, and `runs/top_floorplan.rst` how the SRAMs' place was chosen.

The RTL is frozen at commit 3871d79. After freeze an RTL change needs a reason from a report, a review or a failing
test. The partition's outline is 802.16 x 1052.84 um and the top's die 1673.76 x 3085.80 um.

| target | specification | measured | run |
|---|---|---|---|
| clock | 115 MHz (8.695 ns) | signed off at 8.695 ns on the partition, slow and fast corners, 5% OCV | `signoff run signoff/disparity_histogram.toml` |
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks | `runs/partition_backend.rst`, `make signoff` at 19dfadb |
| partition setup / hold, every mode | met | +0.829 / +0.035 ns | same run |
| top sign-off | `SIGNOFF PASS` | not signed off (19dfadb): 23 checks pass; slack (setup), electrical, antenna, routing, LVS, DRC (supply taps), levels and record fail; after repair (d6f4b0d, partial run) slack, electrical, clocks, antenna and routing fail | `runs/top_upright_build.rst` |
| top setup / hold, every mode | met | after repair: setup -0.778 ns in `func` (22 of 13,436 endpoints, slow), met in `capture` and `shift`; hold met in every mode | `signoff run --only ...` on the repaired top |
| list latency (`LANES` = 3) | 1,024 + 7,680/3 = 3,584 clocks | 2,583 clocks on the workload, 2,933 on the worst map | `+test=workload`, `+test=dense` |
| bench runs on RTL | all pass | 10 of 10 pass at both levels | `signoff run --only bench` |
| mutants caught, partition | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 | partition sign-off |
| mutants caught, top | 85% of 30, 70% of 20 control | 26 of 30, 15 of 20 | top sign-off |
| cells, partition | 12,500 (estimate) | 1,008 after synthesis | `runs/synthesis_lanes.rst` |
| cells, top own | 17,000 (estimate) | 39,288 after synthesis at `LANES` = 3 | top sign-off (`size`) |
| partition starting utilization | 56% of the core less macros and halos | 57.8% (79.9% with macros) | `scripts/physical_report.tcl` |
| top channels | at most 40 um | 29.4 um at every partition | `scripts/physical_report.tcl` |
| hold buffers | under 10% of cell area | partition 1.74% (43 cells); top 0.48% (252 cells, repaired top) | `scripts/physical_report.tcl` |
| scan | 20 chains, 4 per region, within 5% | partition 81/83/81/81 (2.5%); top 1,625/1,624/1,623/1,624 (0.1%); all 20 chains shift through the final netlists of 19dfadb under the stagger | `scripts/scan_shift.py` |
| no control output unknown after reset | four-state simulation | passes on both levels' RTL and the partition's netlist; passes on the top's final netlist | `scripts/reset_check.py` |
| static IR drop | 2% at 1.25 times each workload (0.4% partition, 1.2% top at own power) | functional 0.81% (VDD, both levels summed at 1.25 times); shift 0.87% with the top's worst slot 0.542% solved slot by slot; partition 0.165% functional, 0.152% in its own shift slot (top of 19dfadb) | sign-off `ir`, `scripts/shift_ir.tcl`, `scripts/ir_budget.py` |

The partition's figures come from commit f166afd, the top's from the database built at 19dfadb and repaired by the
stage of d6f4b0d, and the bench and mutant figures from 19dfadb. `runs/README.rst` lists every run.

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
| `make ci` | the test command: model tests and case check, bench and mutants on both levels, the self-tests of the project's own sign-off scripts, partition through global placement with the floorplan rules, and early sign-off of both levels' constraints |
| `make gds-disparity_histogram abstract-disparity_histogram` | the partition through scan, clock tree, routing, fill and GDS, and its LEF and Liberty at slow, typical and fast, one corner per session |
| `make gds-obstacle_extractor` | the top through synthesis, floorplan, scan, clock tree, global routing with repair, detailed routing with a round of diodes, repair on the extracted wires and a second route (`eco`), fill and GDS, after the partition |
| `make -j4 signoff` | builds both levels to GDS, then runs `signoff run` on both levels and on their shift-power variants and the project's own checks side by side: scan shift through every chain, the four-state reset check, flat timing across the levels in every mode at both corners, the physical figures, the IR budget across the levels and the floorplan rules; each step's verdict and log are left in `build/signoff/steps/` |
| `make place` | synthesis, floorplan, power grid, pins and global placement of both levels |
| `tb/run_bench.sh` | builds the bench with Verilator and runs all ten runs |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the model |

Set `THREADS` to pin the thread count of the OpenROAD stages (default 4; the partition's figures come from 4 and
the top's from 12). Each stage reruns only when the content of its inputs changes. `PARTITION_FROZEN=1`
builds the top against the partition's views, chain file and GDS as they stand in the build folder.
