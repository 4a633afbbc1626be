Runs
====

Each row is one run of the flow or of ``signoff`` that decided something.
Slack is the worst setup slack at the slow corner in ``func`` unless the row
says otherwise. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - lanes sweep
     - d3e8f4f
     - top
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 658,680 cells at LANES 3
     - ``synthesis_lanes.rst``
   * - trial placement
     - see record
     - partition
     - global placement
     - +0.869
     - 0.000
     - not run
     - 1,919 (estimate)
     - \-
     - 27,642 cells, 635,888 with macros
     - ``trial_netlist.rst``
   * - trial placement
     - see record
     - top
     - global placement
     - +0.039
     - 0.000
     - not run
     - 12,787 (estimate, earlier RTL)
     - \-
     - 658,680 cells, 4,091,441 with macros
     - ``trial_netlist.rst``
   * - bench and mutants
     - see record
     - both
     - RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``trial_netlist.rst``
   * - partition back end
     - 48fc0f7
     - partition
     - sign-off (26 checks pass, antenna and a capture-mode reset bound fail)
     - -0.158 (recovery, ``capture``)
     - -1.239
     - +0.050
     - 0
     - 0
     - 37,720 cells, die 844,550
     - ``partition_backend.rst``
   * - top congestion
     - 48fc0f7
     - top
     - global route
     - -3.05 on routed wires (-0.010 placed)
     - -175.4
     - not run
     - 543
     - \-
     - 658,680 cells
     - ``top_congestion.rst``
   * - partition sign-off
     - f166afd
     - partition
     - ``SIGNOFF PASS`` (28 checks, recorded)
     - +0.829
     - 0.000
     - +0.035
     - 0
     - 0
     - 40,367 cells, die 844,546
     - ``partition_backend.rst``
   * - top, first stitched and clocked route
     - f166afd
     - top
     - global route (stopped)
     - -3.207 on routed wires
     - \-
     - \-
     - 12,996
     - \-
     - 700,934 cells at 55%
     - ``top_backend.rst``
   * - top, serpentine chains, 50% band, no clock NDR
     - f166afd
     - top
     - global route (stopped in repair)
     - -3.654 on routed wires
     - \-
     - -2.031
     - 5,106
     - \-
     - die 5,164,844
     - ``top_backend.rst``
   * - top, 32-row strip above the memories (rejected)
     - 3cc4c24
     - top
     - global route (stopped in repair)
     - -17.888 on routed wires
     - \-
     - -7.411
     - 5,491
     - \-
     - die 5,164,844
     - ``top_backend.rst``
   * - top, first routed database and sign-off
     - 7685e5c
     - top
     - GDS, sign-off (routing, DRC, LVS, antenna, slack, clocks, electrical fail)
     - -8.365
     - -2,028 (flow report)
     - -3.390
     - 1,991
     - 16,303 router markers after one repair pass
     - 834,296 cells, die 5,164,900
     - ``top_backend.rst``
   * - top, memory stack trials (five arrangements as drawn, one upright)
     - 82847c4
     - top
     - global route (no repair)
     - -24.478 to -0.765 on routed wires
     - \-
     - -8.836 to -0.018
     - 26,431 to 0; 0 with the stack upright at the west end
     - \-
     - die 5,164,900
     - ``top_floorplan.rst``
   * - top, kept floorplan, repair then a second global route
     - 82847c4
     - top
     - global route
     - -6.355 on routed wires
     - -267.5
     - -3.185
     - 2,238
     - \-
     - die 5,164,900
     - ``top_floorplan.rst``
   * - top, upright memory stack, routed and signed off
     - 19dfadb
     - top
     - GDS, sign-off (slack, electrical, antenna, routing, LVS fail)
     - -2.038
     - -56.74 (sign-off, ``func``)
     - met in every mode
     - 0
     - 0 router markers; one supply short
     - 846,031 cells, die 5,164,900
     - ``top_upright_build.rst``
   * - top, repair stage on the extracted wires
     - d6f4b0d
     - top
     - GDS, partial sign-off (slack, electrical, clocks, antenna, routing fail)
     - -0.778
     - -5.35 (sign-off, ``func``)
     - met in every mode
     - 0
     - 0 router markers; one supply short
     - 850,224 cells, die 5,164,900
     - ``top_upright_build.rst``
   * - top, slit-free supply taps, repair with buffering on extracted wires
     - 8de516b
     - top
     - GDS, full sign-off (slack, electrical, record fail)
     - -0.906
     - -7.04 (sign-off, ``func``)
     - met in every mode
     - 0
     - clean (DRC, LVS, routing, antenna)
     - 851,453 cells, die 5,164,889
     - ``top_signoff_build.rst``
   * - top, repair stage with the test clock's port buffer
     - 29b5067
     - top
     - repair stage (crashed in the first antenna round)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``top_signoff_build.rst``
   * - top, repair with buffering split by place
     - 04859c7
     - top
     - GDS, full sign-off (slack, clocks, electrical, record fail)
     - -0.789
     - -4.92 (sign-off, ``func``)
     - met in every mode
     - 0
     - clean (DRC, LVS, routing, antenna)
     - 852,316 cells, die 5,164,889
     - ``top_signoff_build.rst``
   * - wire estimate against extracted wires
     - 04859c7 database
     - top
     - analysis of the routed database
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,661 sampled nets
     - ``top_wire_model.rst``
   * - incremental routing in the repair stage, attempts 2 and 3
     - 04859c7 database
     - top
     - repair stage (``DRT-1010``; 231,246 markers, stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``top_eco_incremental.rst``
   * - 128-label labeling unit, placement
     - 4101341
     - top
     - global placement
     - +0.664
     - 0.000
     - not run
     - \-
     - \-
     - 48,992 cells after synthesis, die 1673.76 x 3286.14 um
     - ``synthesis_lanes.rst``
   * - 128-label labeling unit, clean build by make
     - 4101341
     - both
     - global routing (stopped in detailed routing for the build of f95e408)
     - -0.869 (allocator)
     - \-
     - -0.019 (flow)
     - 0
     - \-
     - 48,992 cells after synthesis
     - ``top_clock_tree.rst``
   * - clock stage with the partitions' delay buffers removed
     - f95e408
     - top
     - clock tree (on the scan database of 4101341)
     - -1.019 (flow, ``scan_en``)
     - -10.747
     - +0.050
     - \-
     - \-
     - partition pins 2.73 to 2.94 ns (target 2.86)
     - ``top_clock_tree.rst``
   * - 128-label labeling unit, clean build by make (both levels)
     - 6886012
     - both
     - repair stage (stopped in hold repair, RSZ-3009)
     - -0.338 (extracted, after setup repair, flow constraints)
     - -44.9 (extracted, before repair)
     - -0.129 (extracted, before repair)
     - 0
     - 0 router markers; 11 antenna nets before the repair stage
     - 50,152 cells after synthesis, die 1673.76 x 3293.70 um
     - ``top_labeler_build.rst``
   * - repair stage again and ``make -j6 signoff``
     - 6886012, repair stage at b1b84fc, sign-off at 4adfeed
     - top
     - sign-off: FAIL (slack, electrical, antenna; 23 checks pass)
     - -1.323
     - -127.8
     - -0.022
     - 0
     - ``drc`` passes; ``test_mode`` antenna ratio 684.85
     - 1,082,600 um2 of cells, 5.64 m of wire
     - ``top_repair_rounds.rst``
   * - partition sign-off
     - 6886012 build, sign-off at 153d137
     - partition
     - sign-off: PASS (32 checks)
     - +0.829
     - 0.000
     - +0.035
     - 0
     - ``drc`` passes
     - 40,367 um2 of cells
     - ``top_repair_rounds.rst``
   * - repair stage with a second round, ``make -j6 signoff``
     - 6886012, repair stage and sign-off at a29c0dc
     - top
     - sign-off: FAIL (slack, electrical, antenna; 26 checks pass)
     - -0.517
     - -10.78
     - +0.046
     - 0
     - ``drc`` passes; ``test_mode`` antenna ratio 698.78
     - 1,089,800 um2 of cells, 5.58 m of wire
     - ``top_repair_rounds.rst``
   * - repair stage at b39f297 (run A), sign-off of the failed checks
     - 6886012, repair stage at 0623db5
     - top
     - ``signoff run --only antenna,slack,electrical,clocks``: slack and memory pins open
     - -0.304
     - -1.618
     - +0.063
     - 0
     - 7 bit-mask pins of a memory at 0.4275 ns (fast); no antenna miss
     - \-
     - ``top_final_round.rst``
   * - from global routing at f368f16, repair stage at 93fff8c (run B)
     - 6886012, global routing and later at f368f16 and 93fff8c
     - top
     - final (repair stage 93 minutes)
     - -0.656 (flow constraints, a ``test_mode`` path free in the flow only)
     - -468.8 (flow constraints)
     - -0.086 (flow constraints)
     - 0
     - 0 router markers; 0 antenna nets
     - \-
     - ``top_final_round.rst``
   * - last repair stage ``touchup`` on run B's database
     - c50b4b2, 834d018
     - top
     - stopped in detailed routing (DRT-1010; then 1,286,161 markers after three passes)
     - \-
     - \-
     - \-
     - \-
     - taken out again at bbbbe45
     - \-
     - ``top_final_round.rst``
   * - ``make -j6 signoff`` of run B
     - sign-off at bbbbe45
     - top
     - sign-off: FAIL (27 checks pass; antenna and electrical only on stale pending rows; slack, mutants, record open)
     - -0.055
     - -0.055
     - -0.050
     - 0
     - ``drc`` passes (29 minutes); antenna and every electrical limit met
     - 1,092,700 um2 of cells, 5.58 m of wire
     - ``top_final_round.rst``
   * - release run, clean checkout and empty build
     - 440aaf0
     - both
     - partition: ``signoff --release`` PASS; top: stopped in the repair stage
     - +0.829 (partition); +0.014 (top, second round, flow constraints)
     - 0.000 (partition)
     - +0.035 (partition); +0.050 (top, flow constraints)
     - 0
     - partition ``drc`` passes; top 0 router violations
     - \-
     - ``release_build.rst``
   * - second release run, clean checkout and empty build
     - e016638 (partition stages built at d67537c, same inputs)
     - both
     - partition: ``signoff --release`` PASS; top: stopped in the route of the repair stage's last round
     - +0.829 (partition); top (flow constraints): -1.053 extracted after the first route, -0.029 extracted before
       the last round, +0.007 after its repairs
     - 0.000 (partition); -115.9 (top, first route)
     - +0.035 (partition); +0.050 (top, last round's repairs, flow constraints)
     - 0
     - partition ``drc`` passes; top 0 router violations and 0 antenna nets before the last round
     - \-
     - ``release_build.rst``
   * - third release run, the second's build with the repair stage run again
     - d785da8 (stages before the repair stage built at d67537c and e016638, same inputs)
     - both
     - ``make signoff``: partition ``SIGNOFF PASS``; top ``SIGNOFF FAIL`` on ``slack``'s stale pending row alone, with
       ``mutants`` and ``record`` open; flat timing fails in ``func`` at the slow corner
     - +0.053 (top, sign-off); -0.106 (flat timing)
     - -0.147 (flat timing)
     - +0.056 (top, sign-off)
     - 0
     - top ``drc``, ``lvs`` and ``antenna`` pass
     - 5,512,863 die (top)
     - ``release_build.rst``
   * - fourth release run, clean checkout and empty build
     - 2c8d90e
     - both
     - GDS of both levels, ``make signoff``, ``make handoff``: partition ``SIGNOFF PASS`` (also with ``--release``);
       top ``SIGNOFF OPEN`` on ``mutants`` and ``record``; every project check passes; release 1.0
     - +0.140 (top, sign-off); +0.008 (flat timing, ``func`` slow)
     - 0.000
     - +0.056 (top, sign-off); +0.040 (flat timing, fast)
     - 0
     - top ``drc``, ``lvs`` and ``antenna`` pass
     - 5,512,863 die (top)
     - ``release_build.rst``, ``../doc/release.rst``
   * - register clock spread at the top, read on the fourth release run's build
     - 2c8d90e
     - top
     - analysis (``scripts/clock_paths.py``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``clock_skew.rst``
   * - enable gate clones and branch balance, trials t0 to t4 on the release build's scan database
     - ea45191
     - top
     - clock tree: register spread 0.794 to 0.509 ns (slow, placement estimate) in t4
     - +0.747 (t4, ``func``, placement estimate, no derates)
     - 0.000
     - -0.011 (t4, fast, before the later stages' hold repair)
     - \-
     - \-
     - \-
     - ``top_gate_clones.rst``
   * - t4's clock tree through global routing
     - ea45191
     - top
     - global route
     - +0.749 (``func``, placement estimate); -2.249 on the flow constraints, one net at 3.3 ns of slew
     - -354.989 (flow constraints)
     - +0.181 (slow); -0.019 (flow constraints)
     - 0
     - \-
     - \-
     - ``top_gate_clones.rst``
   * - t4's clock tree into the repair stage (stopped during the first round's incremental route)
     - ea45191
     - top
     - first detailed route and extraction; first repair round: +0.102 (flow estimate, before its reroute)
     - -2.802 (``func``, extracted, before repair; one detoured net)
     - -316.879 (same)
     - -0.189 (fast, same); +0.050 after the first round (flow estimate)
     - 0
     - 734 markers after the sixth pass of the round's reroute
     - \-
     - ``top_gate_clones.rst``
   * - mutant proofs (``make proofs``, with ``--self-test``)
     - 1ddc2a1
     - top
     - RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``mutant_proofs.rst``
   * - build from an empty folder, top through the repair stage's last round (stopped in its route)
     - 745c7fd
     - top
     - last repair round: -0.384 extracted, +0.163 before its route (flow constraints)
     - -0.388 (``func``, after the first round's route, own extraction)
     - -6.244 (same)
     - +0.039 (fast, same)
     - 0
     - 9 to 11 shorts left by every route after the first (pass limit)
     - \-
     - ``top_gate_clones.rst``
   * - t6: enable gates held apart, clock tree and global routing
     - 660b359
     - top
     - global routing
     - -1.818 (flow constraints); +0.844 (``func``, estimate, at the clock tree)
     - -77.973 (flow constraints)
     - -0.016 (fast, estimate, at the clock tree)
     - 0
     - \-
     - \-
     - ``top_gate_clones.rst``
   * - run A: first detailed route of the held-apart gates, first round's incremental route (stopped)
     - 660b359
     - top
     - first repair round's route, pass 9
     - -1.572 (``func``, extracted first route, before repair); +0.060 after repair (flow constraints)
     - -31.336 (same)
     - -0.295 (fast, same)
     - 0
     - first route: none after 8 passes (31 min); round's route: 94 after 9 passes (42 min, pass 8 alone 17:50 on one
       thread)
     - \-
     - ``top_repair_routes.rst``
   * - run B: repair stage of its own, level routed again from a new global route (stopped)
     - a49976e
     - top
     - last repair round's route
     - -1.253 (``func``, extracted after the first round's route)
     - -217.862 (same)
     - -0.229 (fast, same)
     - 0
     - none after the first round's route (29 min)
     - \-
     - ``top_repair_routes.rst``
   * - run C: changed nets routed globally, the level in detail on kept guides
     - c5aee91
     - top
     - repair stage, antenna round 3's route (stopped)
     - -1.149 (``func``, extracted after the first round's route); +0.140 after the last round's repairs (flow constraints), not read after its route
     - -60.037 (same)
     - -0.135 (fast, same); +0.050 after the last round's repairs
     - 0
     - none after the first round's route (39 min); none after the last round's route (36 min) and antenna round 1's (37 min); 33 and 25 antenna nets left before rounds 2 and 3
     - \-
     - ``top_repair_routes.rst``
   * - bench: frame accept, readout start and record queue
     - cac742d, 1c5c3f9
     - top
     - RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``frame_accept_bench.rst``
   * - partition with the scan_en budget of 5.7 ns
     - b7fb7ac
     - partition
     - sign-off (30 checks pass, ``record`` until ``--record``)
     - +1.093
     - 0.000
     - +0.043
     - 0
     - 0
     - cell area 39,989
     - ``top_mended_build.rst``
   * - top of the mended RTL
     - 1c5c3f9, flow of b7fb7ac
     - top
     - sign-off
     - -0.011 (sign-off, ``func``); -0.129 (flat timing and the final report, kit's Liberty)
     - -0.011
     - +0.032 (fast)
     - 0
     - 0 markers after every route; 0 antenna nets
     - 49,426 cells after synthesis
     - ``top_mended_build.rst``
   * - bench case ``slot_folds`` and the bench's build time, top mutants only
     - 6158a68 (RTL of 1c5c3f9)
     - top
     - sign-off ``mutants`` (22 of 30, 13 of 20 control)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``top_mutant_survivors.rst``
   * - top timing ECO on the routed database
     - 7f3f677 (layout of 1c5c3f9), judged at 4ab6c7e
     - top
     - sign-off (27 checks pass; ``slack`` and ``mutants`` open, ``clocks`` passes)
     - -0.128 (sign-off, ``func``); -0.279 (flat timing and the final report, kit's Liberty)
     - -0.128
     - +0.061 (fast)
     - 0
     - 0 markers after the route and each diode round; 0 antenna nets
     - clock slew 107 ps at typical
     - ``top_timing_eco.rst``
   * - partition sign-off with the bench's queue figure recorded
     - 8b2240b
     - partition
     - sign-off (``SIGNOFF PASS``, 32 checks)
     - +1.093
     - 0.000
     - +0.043
     - 0
     - 0
     - cell area 39,989
     - ``top_timing_eco.rst``
   * - sign-off of the timing ECO's second round
     - 1aca39d (layout of 1c5c3f9), judged at 87b0ae5
     - top
     - sign-off (29 checks pass; ``mutants`` open; ``slack`` and ``record`` failed on the pending row and two moved figures, since written)
     - +0.287 (sign-off); +0.112 (flat timing, ``func``); -0.076 (flat ``scan_en``, 1 endpoint)
     - 0.000
     - +0.071 (fast)
     - 0
     - 0 markers; 0 antenna nets; ``drc`` and ``lvs`` pass
     - clock slew 108 ps at typical
     - ``top_timing_eco.rst``
   * - partition ``scan_en`` budget of 7.0 and 6.3 ns
     - d0c9c03, f048add, 26b4f12, 861f4b9
     - partition
     - sign-off (7.0 ns: ``antenna`` 3 nets; 6.3 ns: ``electrical`` 1 pin, 87.45 fF of 64)
     - +0.803 and +0.897 (sign-off)
     - 0.000
     - +0.077 and +0.076 (fast)
     - 0
     - 3, 1 and 0 antenna nets after the last round
     - cell area 40,476 and 40,708
     - ``partition_scan_en.rst``
   * - top of the record queue mend, on the signed-off partition
     - 1085682 (RTL of 5b5b160)
     - top
     - detailed route of the eco stage (0 markers)
     - -1.318 (global route, merge table path in the labeler)
     - -14.426
     - -0.015
     - 0
     - 0 markers after the eco stage's route
     - wire length 5.58 m
     - ``top_timing_eco.rst``
   * - repair stage of the same layout, ``THREADS=12``
     - 7c7b3a1 (flow of 1085682)
     - top
     - end of the repair stage; stopped at the start of the timing ECO stage
     - -2.743 extracted on the first round's route, repaired to +0.143 before the last full route
     - -115.237 (before that repair)
     - +0.050 (after the repair)
     - 0
     - 114 markers and 28 antenna nets after the last full route
     - \-
     - ``top_timing_eco.rst``
   * - timing ECO stage of the same layout, runs 1 to 4, ``THREADS=12``
     - df25a0e, 2c81619, b0932a5
     - top
     - run 4: first route of the level (0 markers), second round; stopped in its route of the changed nets
       (DRT-0222 on a tie cell's output) and the fallback route
     - -3.717 extracted after the first route, repaired to -0.643
     - -1,083.912 (after the first route)
     - -0.331 (after the first route), +0.050 (after the repair)
     - 643 (global route of 4,461 nets)
     - 0 markers after the first route
     - \-
     - ``top_timing_eco.rst``
   * - full global route probe on ``repair.odb``, ``THREADS=7``
     - b0932a5 (``flow/probe_full_groute.tcl``)
     - top
     - global route of every signal net, estimated wires
     - -2.320 with the Metal5 derate over the memories, -1.902 without
     - -577.701, -366.219
     - -0.333, -0.099
     - 3, 1
     - \-
     - \-
     - ``top_timing_eco.rst``
   * - placement probe, 40% partial blockage in the channel east of the memories, ``THREADS=7``
     - b0932a5 (``flow/probe_band_place.tcl``)
     - top
     - first global route of the global route stage; stopped in its repair
     - -4.133 (-1.390 on this layout at the same point)
     - -861.383 (-149.266)
     - -0.163 (-0.116)
     - 82 (0)
     - \-
     - wire length 7.75 m (7.04 m)
     - ``top_timing_eco.rst``
   * - placement probe, target density 0.60 instead of 0.70, ``THREADS=7``
     - 5145d9d with the probe's options (``flow/probe_band_place.tcl``)
     - top
     - end of the global route stage
     - -0.701 (-1.318 on this layout)
     - -5.186 (-14.426)
     - -0.485 (-0.015)
     - 0 (0)
     - \-
     - wire length 7.20 m (7.04 m)
     - ``top_timing_eco.rst``
