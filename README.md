# Bandundu-OD obstacle extractor

Bandundu-OD is the U-disparity obstacle extractor of a stereo SoC, built in IHP SG13G2 at 115 MHz. Four copies of
the hardened partition `disparity_histogram` each count one 480-column stripe of the 1920x1080 disparity map into a
U-disparity histogram held in four two-port SRAM banks. In vertical blank the top, `obstacle_extractor`, reads the
four histograms out, subtracts a per-disparity ground count, thresholds the excess, labels the 60x128 map into
8-connected blobs at `LANES` = 2 cells per clock through a 128-label merge table closed at every map row end, and
sends one 64-bit record per blob on a valid/ready stream. A 32-bit request/acknowledge port gives access to
control, status, counters and the ground and threshold table.

![Routed top level](doc/images/obstacle_extractor_routed.png)

The picture shows the routed top of the release run at commit 2c8d90e (`scripts/layout_picture.py` on its final
DEF): the four signed-off partitions two by two (their abstract views), and the band across the middle with the
top's logic and the two SRAMs turned upright, side by side, at its west end.

## Status

Release 1.0 is commit 2c8d90e (`doc/release.rst`). Its figures come from the release run: a clean checkout of
2c8d90e with an empty `build/`, both levels built to GDS by make, then `make -j6 signoff` and `make handoff` on the
same build (`runs/release_build.rst`, fourth release run). Commits up to d6431a1 changed documents, run records, the
pending list, `runs/signoff.csv` and one fault of the top's sign-off configuration, none of the flow's inputs.

Since ea45191 the top's clock-tree stage is new: each enable clock gate is cloned for every group of its registers
within 250 um (161 gates become 507), and the registers behind no enable gate are delayed to the gated ones' mean.
Since 660b359 the gates are also held at least 20 um apart, since the tree builder had piled up to 12 of them within
15 um (`runs/top_gate_clones.rst`). Since a49976e the repair on routed wires is a stage of its own (`repair`, after
the first detailed route in `eco`), whose rounds route the whole level in detail again from no wires
(`runs/top_repair_routes.rst`). `make` at this commit builds the top with that tree and that stage, which are **not
signed off**; every sign-off figure below is still the release run's at 2c8d90e. On the build of 660b359 the first
detailed route took 31 minutes to no marker, without the shorts at the pile of gates that had stopped every route of
the build of 745c7fd. The repair stage then ran (run C): each of its routes from no wires ended with no marker in
36 to 39 minutes, but after the first round's route the last round read -1.149 ns (TNS -60.037 ns) on the extracted
wires, since those routes move the wires of nets that the round did not touch, and each route left new nets over the
antenna rule (95, 58, 33, then 25). The run was stopped in its third diode round; no final stage, sign-off or
flat timing of it has run. Next: the eco stage writes its global router's segments, and the repair stage reads them
and routes the changed nets globally with the whole level's usage in view (`runs/top_repair_routes.rst`).

The partition `disparity_histogram` is **signed off**: `SIGNOFF PASS` in `make signoff`, and `SIGNOFF PASS` with
`--release` (32 checks, every fault caught, figures within 2% of `runs/signoff.csv`).

The top `obstacle_extractor` is **not signed off**. It misses one bar: its bench catches 23 of the 30 mutants of the
full draw, against 26. Everything else passes: in `make signoff` 30 checks pass, among them `drc`, `lvs`, `antenna`,
`routing`, `electrical`, `clocks`, `gatesim`, `power` (68.69 mW) and `ir`, and its timing is met in every mode at
every corner (setup +0.140 ns in `func` at the slow corner, hold +0.056 ns at the fast corner). `signoff run --record`
on that build wrote the top's figures into `runs/signoff.csv`, and with `--release` on that build it fails on
`mutants` alone (32 checks pass, every fault caught, figures within 2% of the record). Every project check passes:
scan shift through all 20 chains, the four-state reset check, flat timing across the levels in all six runs (setup
+0.008 ns in `func` at the slow corner, hold +0.040 ns at the fast corner), the physical figures, the shift IR by
slot, the IR budget across the levels and the floorplan rules.

Open: the top's mutant bar, and the register clock spread at the top, 1.050 ns at the slow corner in the signed-off
build (`runs/clock_skew.rst`); the new clock tree that reduces it has no repaired and signed-off build yet: its
repair stage needs routes that keep the wires of the nets it does not change (`runs/top_repair_routes.rst`). Of the seven survivors of the top's draw, three (0, 2 and 15) change no output, which
`make proofs` proves with SBY (`scripts/mutant_proof.py`, `runs/mutant_proofs.rst`) and sign-off's own prover leaves
undecided, so that item's reason in `signoff/pending` starts with `tool:`; the bench catches 23 of the other 27.
`signoff/pending` lists each miss with its figure.

| target | specification | measured | run |
|---|---|---|---|
| clock | 115 MHz (8.695 ns) | met at 8.695 ns at both levels, every mode, slow, typical and fast corners, 5% OCV | `make -j6 signoff`, release run at 2c8d90e |
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 32 checks, also with `--release` | same, and `signoff run --release` on its build |
| partition setup / hold, every mode | met | +0.829 / +0.035 ns | `make -j6 signoff`, release run |
| top sign-off | `SIGNOFF PASS` | not signed off: 30 checks pass, `mutants` missed | same, and `signoff run --record` and `--release` on its build |
| top setup / hold, every mode | met | setup +0.140 ns in `func`, +0.656 ns in `capture` and `shift` (slow corner); hold +0.056 ns (fast corner) | `make -j6 signoff`, release run |
| flat timing across the levels, 3 modes x 2 corners | met | 6 of 6 pass: setup +0.008 ns (`func`, slow), hold +0.040 ns (fast) | `scripts/flat_timing.tcl`, same run |
| port skew at the port registers | at most 0.5 ns | 0.411 ns (slow corner) | sign-off's `clocks`, same run |
| 128-label merge table, closure in 8 clocks per row | as the requirements | 128 labels; 30-root closures end 2 to 3 scan clocks after their capture; at most 49 labels in use (bound 94) | `tb/run_bench.sh` label watch, `+test=labels` |
| list latency (`LANES` = 2) | 1,024 + 7,680/2 = 4,864 clocks | 3,879 clocks on the workload, 3,964 on the worst map | sign-off's bench figures, release run |
| bench runs on RTL | all pass | 12 of 12 pass at the top, 10 of 10 at the partition | sign-off's `bench`, release run |
| mutants caught, top | 85% of 30, 70% of 20 control | 23 of 30 (**missed**, reasons in `signoff/pending`), 14 of 20; survivors 0, 2 and 15 proved equivalent by `make proofs` | sign-off's `mutants`, release run and at 745c7fd; `scripts/mutant_proof.py` at 1ddc2a1 |
| mutants caught, partition | 85% of 30, 70% of 20 control | 27 of 30, 19 of 20 | same |
| cells, partition | 12,500 (estimate) | 1,008 after synthesis | release run's synthesis |
| cells, top own | 17,000 (estimate) | 50,152 after synthesis at `LANES` = 2 (size check bound 51,000) | same |
| partition starting utilization | 56% of the core less macros and halos | 57.8% (79.9% with macros) | `scripts/physical_report.tcl`, release run |
| top channels | at most 40 um | 29.44 um between the partition columns, 20.00 um at the die edges | `scripts/integration_positions.py`, release run |
| hold buffers | under 10% of cell area | partition 1.74% (43 cells); top 1.91% (1,270 cells) | `scripts/physical_report.tcl`, release run |
| scan | 20 chains, 4 per region, within 5% | all 20 chains (9,254 flip-flops) shift through the final netlists under the stagger | `scripts/scan_shift.py`, release run |
| static IR drop | 2% at 1.25 times each workload | functional 1.124% (VSS, both levels summed), shift 1.567% (VSS, worst slot); maps in `doc/images/ir_*.png` | `scripts/ir_budget.py`, `scripts/ir_maps.py`, release run |

`runs/README.rst` lists every run.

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
| `doc/` | specification, interface, labeling, constraints, integration notes and the design review (reStructuredText) |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/` | the project's own checks (scan shift, reset, flat timing, physical figures, shift IR, IR budget, floorplan rules), the layout picture, the IR maps, the hand-off manifest, the wire model comparison, the clock path report, the clock-tree arrival report (`scripts/tree_arrivals.tcl`) and the mutant equivalence proofs (`scripts/mutant_proof.py`) |
| `views/` | hand-off views that sign-off compares with the build: the chain definitions with their stagger order |
| `tests/faults/` | bad inputs that the own checks must fail on, planted by sign-off's faults |

## Tools

The flow needs Yosys with `read_slang`, SBY with Yices and Yosys's ABC (for `make proofs` and `make ci`), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout with its Python
module, Python 3.11 with numpy, GNU make, the IHP SG13G2 PDK under `$PDK_ROOT`, and the sign-off command `signoff`
(1.6 or later), which is the project's sign-off: only `SIGNOFF PASS` from it counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests and case check, bench, coverage and mutants on both levels, every run of `tb/run_bench.sh`, the self-tests of the project's own sign-off scripts and of the mutant proofs, partition through global placement with the floorplan rules, and early sign-off of both levels' constraints |
| `make gds-disparity_histogram abstract-disparity_histogram` | the partition through scan, clock tree, routing, fill and GDS, and its LEF and Liberty at slow, typical and fast, one corner per session |
| `make gds-obstacle_extractor` | the top through synthesis, floorplan, scan, clock tree, global routing with repair, its first detailed route (`eco`: clock nets split to the fanout limit, global and detailed routing), then the repair stage (`repair`): two rounds of diodes, buffers on the nets near their slew and capacitance limits on the extracted wires, and setup and hold repair, each followed by a global route of the changed nets and a detailed route of the whole level on the kept global routes, then up to three diode rounds routed the same way; then fill and GDS, after the partition |
| `make -j6 signoff` | builds both levels to GDS, then runs `signoff run` on both levels and on their shift-power variants and the project's own checks side by side: scan shift through every chain, the four-state reset check, flat timing across the levels in every mode at both corners, the physical figures, the IR budget across the levels and the floorplan rules; each step's verdict and log are left in `build/signoff/steps/` |
| `make place` | synthesis, floorplan, power grid, pins and global placement of both levels |
| `make proofs` | SBY proofs that the top's mutants 0, 2 and 15 change no output, with the miter and properties in `tests/cases/formal/` |
| `tb/run_bench.sh` | builds the bench with Verilator and runs the twelve sign-off runs and six runs of frame accept, readout start and the record queue, then three runs again with the label watch, which asserts the labeling unit's label rules on its internal states, and fifteen runs on a copy of the design at `LANES` = 4; names given as arguments run alone |
| `make handoff` | after the build, writes both levels' hand-off views into `build/handoff/`: database, GDS, LEF, Liberty at slow, typical and fast, netlists with and without supply pins, SPEF at each extraction corner, SDC of each mode, chain definitions, and a manifest with sizes, checksums and the commit |
| `make ir-maps` | after `make signoff`, draws the static IR maps of both workloads into `doc/images/` from the sign-off's voltage files and the shift solve |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the model |

Set `THREADS` to pin the thread count of the OpenROAD stages (default 4; the partition's figures come from 4, the
top's from 14 in the release run). Each stage reruns only when the content of its inputs changes. `PARTITION_FROZEN=1`
builds the top against the partition's views, chain file and GDS as they stand in the build folder.
