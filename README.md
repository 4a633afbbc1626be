# Bandundu-OD obstacle extractor

Bandundu-OD is the U-disparity obstacle extractor of a stereo SoC, built in IHP SG13G2 at 115 MHz. Four copies of
the hardened partition `disparity_histogram` each count one 480-column stripe of the 1920x1080 disparity map into a
U-disparity histogram held in four two-port SRAM banks. In vertical blank the top, `obstacle_extractor`, reads the
four histograms out, subtracts a per-disparity ground count, thresholds the excess, labels the 60x128 map into
8-connected blobs at `LANES` = 2 cells per clock through a 128-label merge table closed at every map row end, and
sends one 64-bit record per blob on a valid/ready stream. A 32-bit request/acknowledge port gives access to
control, status, counters and the ground and threshold table.

![Routed top level](doc/images/obstacle_extractor_routed.png)

The picture shows the routed top of the layout of 1c5c3f9 after the timing ECO of 1aca39d, from the sign-off run at
87b0ae5 (`scripts/layout_picture.py` on its final DEF): the four partitions two by two (their abstract views, drawn as
their power grids), and the band across the middle with the top's logic and the two SRAMs turned upright, side by
side, at its west end.

## Status

Release 1.0 is commit 2c8d90e (`doc/release.rst`), signed off at the partition and open at the top on its mutant bar
alone (`runs/release_build.rst`). Main has since changed the RTL and the flow, so the release figures no longer
describe it.

Since 1c5c3f9 the frame accept flag and the record queue are mended (`runs/frame_accept_bench.rst`): a readout no
longer waits for the stripes to stop sending pixels, a stripe that missed its `sof` can no longer open the next frame
beside the others' older one, and a stall of `obs_ready` costs at most its own length. Since b7fb7ac `scan_en` is
timed as data (flat timing's `scan_en` run, 4.0 ns at the port, 5.7 ns at the partition pin), and the shift run that
gives shift power fills every chain before its measured window. Since 660b359 the top's clock tree clones each enable
gate near its registers and holds the gates apart, and since a49976e the repair on routed wires is a stage of its own.

Since 5b5b160 the record output holds its input behind the queue's last word only while an output slot is free for
that word, so the queue takes records for the whole of an `obs_ready` stall and closure, labeling and the readout go
on meanwhile (bench run `queue_depth`). That change is not laid out to the end yet: the layout in the table below is of
the RTL of 1c5c3f9. The top's new layout for it, on the signed-off partition, went through the repair stage and the
timing ECO stage's first route of the level (0 markers), but it does not meet timing: every global route made in the
band east of the memories after the repair stage's last round (its diode rounds, the timing ECO stage's route, and a
probe that routed the whole level globally) left the labeler's update combine paths 1.9 to 3.7 ns short, and the
timing ECO stage's second round reached -0.643 ns, so the stage was stopped in its next route
(`runs/top_timing_eco.rst`, sections New top layout and Timing ECO stage on the new layout, build of b0932a5). The
final stage and `make signoff` have not run on it. The next layout needs room in that band, from placement on; a partial placement blockage of 40% over the 75 um east of the memories emptied that strip and read -4.133 ns at the first global route, against -1.390 ns, while a target density of 0.60 instead of 0.70 read -0.701 ns at the end of the global route stage, against -1.318 ns, with hold at -0.485 ns and more nets over the memories; neither probe went past global routing. Partitions built with a larger `scan_en` budget at the pin failed their antenna or electrical checks, so
the partition stays the signed-off one (`runs/partition_scan_en.rst`).

Both levels were laid out anew from an empty build folder on these changes (`runs/top_mended_build.rst`). The top
then went through the timing ECO stage of 1aca39d on its routed database, which repairs again after its full route
and routes only the nets that it changes (`runs/top_timing_eco.rst`), and both levels were judged by
`make -j6 THREADS=8 signoff` at 87b0ae5 on that result. Every figure in the table comes from that run unless the row
says otherwise.

The partition `disparity_histogram` passes every check (`SIGNOFF PASS`, 32 checks).

The top `obstacle_extractor` is **not signed off**. It passes 29 checks, among them `slack` (+0.287 ns of setup and
+0.071 ns of hold in every mode), `clocks`, `drc`, `lvs`, `routing`, `antenna`, `electrical`, `gatesim`, `power` and
`ir`. `record` failed only on two moved figures (setup slack and `excepted_endpoints`), which
`signoff run --record --only slack,exceptions` then wrote. These items are missed, each listed in `signoff/pending`
with its figure:

- `mutants`: 22 of 30 caught (bar 26) and 13 of 20 in control logic (bar 14) since the bench case `slot_folds`
  (`runs/top_mutant_survivors.rst`). The other survivors change no port on this RTL. On the RTL of 5b5b160,
  `signoff run --only mutants` at 770de40 catches 23 of 30 and 14 of 20, which meets the control bar, and again at
  7c7b3a1 with `signoff` 1.6d, whose prover still leaves survivors 0, 2 and 15 undecided.
- flat timing: `scan_en` at the slow corner misses by 0.076 ns on one endpoint, the test enable of a clock gate inside
  partition 0, where a chain of weak buffers takes 2.7 ns from the pin. The partition's flow budget for `scan_en`
  (5.7 ns) was 0.2 ns short of what the top delivers. Every other mode passes at both corners.

Every other step of `make signoff` passes: scan shift through all 20 chains, the four-state reset check, flat timing
in `func`, `capture` and `shift` at both corners, the physical figures (top register skew 0.688 ns at the slow corner
and 0.259 ns at the fast), the shift IR by slot, the IR budget across the levels and the floorplan rules.

Open: the misses above, and a layout of the top with the change of 5b5b160 that meets timing (the present one is
-0.643 ns after the timing ECO stage's second round), then `make signoff` on it.

| target | specification | measured | run |
|---|---|---|---|
| clock | 115 MHz (8.695 ns) | met at both levels in every mode at the slow, typical and fast corners with 5% OCV | `make -j6 THREADS=8 signoff` at 87b0ae5 |
| partition sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 32 checks | same |
| partition setup / hold, every mode | met | +1.093 / +0.043 ns | same |
| top sign-off | `SIGNOFF PASS` | not signed off: `mutants` missed; `record` failed on two moved figures, since written (see Status); `slack`, `clocks`, `drc`, `lvs`, `routing`, `antenna`, `electrical`, `gatesim`, `power` and `ir` among the 29 that pass | same |
| top setup / hold, every mode | met | +0.287 / +0.071 ns | same |
| flat timing across the levels, 4 modes x 2 corners | met | 7 of 8: `func` +0.112 ns, `capture` and `shift` +0.278 ns (slow), hold +0.024 ns (fast); **-0.076 ns** from `scan_en` (slow, 1 endpoint inside partition 0) | `scripts/flat_timing.tcl`, same run |
| clock pin slew | at most 150 ps at the typical corner | 108 ps at the top, 68 ps in the partition | sign-off's `clocks`, same run |
| 128-label merge table, closure in 8 clocks per row | as the requirements | 128 labels; closures of up to 30 roots end 3 scan clocks after their capture; at most 39 labels in use (bound 94) | `tb/run_bench.sh` label watch at e73ef94 |
| list latency (`LANES` = 2) | 1,024 + 7,680/2 = 4,864 clocks | 3,877 clocks on the workload; 3,874 to 3,875 after a frame that lines follow with no gap; 7,970 after a time-out (bound 8,960) | sign-off's bench figures, same run; `tb/run_bench.sh` at e73ef94 |
| list latency (`LANES` = 4) | 1,024 + 7,680/4 = 2,944 clocks | 2,082 to 2,083 in the accept cases, 2,799 for 1,920 records | `tb/run_bench.sh` at e73ef94 |
| obs_ready stall cost | at most one clock per stall clock | 100, 300 and 1,000-clock stalls cost 38, 145 and 721 clocks (`LANES` = 2) and 61, 196 and 872 (`LANES` = 4); a stall of 400 clocks (200 at `LANES` = 4) over the end of the readout leaves the readout's end where it is without the stall, within 3 clocks | `tb/run_bench.sh` at 5b5b160; `queue_depth` at af30973 |
| bench runs on RTL | all pass | every run of `tb/run_bench.sh` (12 sign-off runs and 7 accept and queue runs at `LANES` = 2, 3 label-watch runs, 16 runs at `LANES` = 4) | `tb/run_bench.sh` at af30973 |
| mutants caught, top | 85% of 30, 70% of 20 control | **22 of 30** (2 proved equivalent, 2 set aside), **13 of 20**, reasons in `signoff/pending` | sign-off's `mutants`, same run |
| mutants caught, partition | 85% of 30, 70% of 20 control | passes | same |
| cells, partition | 12,500 (estimate) | 1,008 after synthesis | same run's synthesis |
| cells, top own | 17,000 (estimate) | 49,426 after synthesis at `LANES` = 2 | same |
| partition starting utilization | 56% of the core less macros and halos | 57.9% (79.8% with macros) | `scripts/physical_report.tcl`, same run |
| hold buffers | under 10% of cell area | partition 1.47% (36 cells); top 0.76% (501 cells) | `scripts/physical_report.tcl`, same run |
| scan | 20 chains, 4 per region, within 5% | all 20 chains shift through the final netlists under the stagger | `scripts/scan_shift.py`, same run |
| static IR drop | 2% at 1.25 times each workload | functional 1.388% (VDD, both levels summed), shift 1.611% (VDD, top slot 4 at 1.155% plus five partition slots) | `scripts/ir_budget.py`, `scripts/shift_ir.tcl`, same run |
| power | as measured | 71.56 mW functional; 144.07 mW in the top's shift slot with every chain filled | sign-off's `power`, `scripts/shift_ir.tcl`, same run |

`runs/README.rst` lists every run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `obstacle_pkg.sv` holds `LANES` and the sizes |
| `tb/` | the self-checking top-level testbench and `run_bench.sh` |
| `model/` | the bit-exact Python reference model |
| `tests/` | model unit tests, and `tests/cases/` with the bench's scenes and expected lists and their generator |
| `constraints/` | SDC per level: `func`, `capture`, `shift` for sign-off, `flow` for the implementation, and the top's `scan_en` for flat timing of the scan enable |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, and two probes outside the build and CI: `probe_full_groute.tcl` (a full global route on the repair stage's database) and `probe_band_place.tcl` (placement with a partial blockage east of the memories) |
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
| `make gds-obstacle_extractor` | the top through synthesis, floorplan, scan, clock tree, global routing with repair, its first detailed route (`eco`: clock nets split to the fanout limit, global and detailed routing), then the repair stage (`repair`): two rounds of diodes, buffers on the nets near their slew and capacitance limits on the extracted wires, and setup and hold repair, each followed by a global route of the changed nets and a detailed route of the whole level on the kept global routes, then up to three diode rounds, each routing only the nets it changed (a route from no wires if markers remain); then the timing ECO (`timing_eco`, `flow/timing_eco.tcl`) on the repair stage's routed database: clock nets whose far registers are over the slew limit get a copy of their leaf buffer beside those registers (which replaces the buffer where all of its registers are far), each partition's `scan_en` pin gets a chain of strong repeaters of its own from the port's input buffer, the nets near their limits are buffered and setup (to 0.2 ns) and hold are repaired on the extracted wires, and the level is routed again on the kept global routes, except for the nets whose global routes detour over the memories and those in the channel east of them, which are routed globally again together (Metal5 over the memories derated by 0.3), with its diode rounds; then fill and GDS, after the partition |
| `make -j6 signoff` | builds both levels to GDS, then runs `signoff run` on both levels and on their shift-power variants and the project's own checks side by side: scan shift through every chain, the four-state reset check, flat timing across the levels in every mode at both corners and of `scan_en` as data (`FLAT_MODE=scan_en`), the physical figures, the IR budget across the levels and the floorplan rules; each step's verdict and log are left in `build/signoff/steps/` |
| `make place` | synthesis, floorplan, power grid, pins and global placement of both levels |
| `make proofs` | SBY proofs that the top's mutants 0, 2 and 15 change no output, with the miter and properties in `tests/cases/formal/` |
| `tb/run_bench.sh` | builds the bench with Verilator and runs the twelve sign-off runs and six runs of frame accept, readout start and the record queue, then three runs again with the label watch, which asserts the labeling unit's label rules on its internal states, and fifteen runs on a copy of the design at `LANES` = 4; names given as arguments run alone |
| `make handoff` | after the build, writes both levels' hand-off views into `build/handoff/`: database, GDS, LEF, Liberty at slow, typical and fast, netlists with and without supply pins, SPEF at each extraction corner, SDC of each mode, chain definitions, and a manifest with sizes, checksums and the commit |
| `make ir-maps` | after `make signoff`, draws the static IR maps of both workloads into `doc/images/` from the sign-off's voltage files and the shift solve |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's cases from the model |

Set `THREADS` to pin the thread count of the OpenROAD stages (default 4; the partition's figures come from 4, the
top's from 14 in the release run). Each stage reruns only when the content of its inputs changes. `PARTITION_FROZEN=1`
builds the top against the partition's views, chain file and GDS as they stand in the build folder.
