Release 1.0
===========

Release 1.0 of Bandundu-OD is commit 2c8d90e. Its figures come from the release run: a clean checkout of that commit
with an empty ``build/``, ``make THREADS=4 gds-disparity_histogram abstract-disparity_histogram``, ``make THREADS=14
gds-obstacle_extractor``, ``make -j6 signoff`` and ``make handoff``, all on one build (the fourth release run in
``runs/release_build.rst``). The commits after 2c8d90e change documents, run records, the pending list,
``runs/signoff.csv`` and one fault of the top's sign-off configuration, and none of the flow's inputs, so every
stage of ``make`` at a later commit matches this build.

The partition is signed off. The top is not: it misses one bar, the share of mutants that its bench catches in the
full draw (23 of 30 against 26), and passes everything else at the release bars.

What is signed off
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - level
     - verdict
     - run
   * - ``disparity_histogram``
     - ``SIGNOFF PASS``, 32 checks passed (``frozen`` and ``levels`` not applicable)
     - ``make -j6 signoff`` of the release run
   * - ``disparity_histogram``
     - ``SIGNOFF PASS`` with ``--release``: 32 checks, every ``[[fault]]`` caught (3 of 3), ``record`` 17 of 17
       figures within 2% of ``runs/signoff.csv``
     - ``signoff run signoff/disparity_histogram.toml --release`` on the release run's build, in a second clean
       checkout of 2c8d90e
   * - ``obstacle_extractor``
     - ``SIGNOFF OPEN``, 30 checks passed; open ``mutants`` (23 of 30, bar 26) and ``record`` (the top's figures
       were not yet in ``runs/signoff.csv`` at 2c8d90e)
     - ``make -j6 signoff`` of the release run
   * - ``obstacle_extractor``
     - not signed off: ``signoff run --record`` passed 30 checks and wrote the top's 16 figures into
       ``runs/signoff.csv``; it failed only ``record``, whose pending row at 2c8d90e it closed, and left
       ``mutants`` open
     - ``signoff run signoff/obstacle_extractor.toml --record`` on the release run's build, checkout of 2c8d90e
   * - ``obstacle_extractor``
     - ``SIGNOFF FAIL`` on ``mutants`` alone: 32 checks passed, every ``[[fault]]`` caught (4 of 4),
       ``record`` 18 of 18 figures within 2% of ``runs/signoff.csv``;
       ``mutants`` 23 of 30 (bar 26)
     - ``signoff run signoff/obstacle_extractor.toml --release`` on the release run's build, in a clean checkout of
       551bcbb, which adds that record and a stronger wire fault to 2c8d90e (``runs/release_build.rst``)

Every project check of ``make -j6 signoff`` passed in the release run: the scan shift simulation through all 20
chains (9,254 flip-flops) under the stagger, the four-state reset check on RTL and on both netlists, flat timing
across the levels in all six runs, the physical figures of both levels, the shift IR by slot, the IR budget across
the levels and the floorplan rules (7 of 7 at each level).

Targets
-------

Figures from the release run unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 24 22 34 20

   * - target
     - specification
     - measured
     - run
   * - clock
     - 115 MHz (8.695 ns)
     - met at 8.695 ns at both levels, every mode, slow, typical and fast corners, 5% OCV
     - ``make -j6 signoff``
   * - partition setup / hold
     - met in every mode
     - +0.829 / +0.035 ns
     - same
   * - top setup
     - met in every mode
     - +0.140 ns in ``func``, +0.656 ns in ``capture`` and ``shift`` (slow corner)
     - same
   * - top hold
     - met in every mode
     - +0.056 ns (fast corner)
     - same
   * - flat timing across the levels, 3 modes x 2 corners
     - met
     - 6 of 6 pass: setup +0.008 ns (``func``, slow), +0.621 ns (``capture``, ``shift``); hold +0.040 ns (fast)
     - ``scripts/flat_timing.tcl`` in ``make -j6 signoff``
   * - mutants caught, top
     - 85% of 30, 70% of 20 control
     - 23 of 30 (76.7%, **missed**), 14 of 20 (70%)
     - sign-off's ``mutants`` in ``make -j6 signoff``
   * - mutants caught, partition
     - 85% of 30, 70% of 20 control
     - 27 of 30, 19 of 20
     - same
   * - coverage, top
     - 90% of lines and branches
     - 98.7% of lines, 95.7% of branches
     - same
   * - cells after synthesis
     - 12,500 partition, 17,000 top (estimates); size check at most 51,000 at the top
     - 1,008 partition; 50,152 top at ``LANES`` = 2
     - synthesis stage logs
   * - list latency (``LANES`` = 2)
     - at most 1,024 + 7,680/2 = 4,864 clocks
     - 3,879 clocks on the workload (985 under the bound), 3,964 on the worst map
     - sign-off's ``bench`` figures
   * - partition starting utilization
     - 56% of the core less macros and halos
     - 57.8%
     - ``scripts/physical_report.tcl`` in ``make -j6 signoff``
   * - hold buffers
     - under 10% of cell area
     - partition 1.74% (43 cells); top 1.91% (1,270 cells)
     - same
   * - scan
     - 20 chains, 4 a region, within 5%
     - all 20 chains shift through the final netlists under the stagger; lengths within 5% in each region
     - ``scripts/scan_shift.py``, floorplan rules, same run
   * - static IR drop, both levels added
     - at most 2% at 1.25 times each workload
     - functional 1.124% (VSS), shift 1.567% (VSS, slot 4)
     - ``scripts/ir_budget.py`` in ``make -j6 signoff``
   * - port skew at the port registers
     - at most 0.5 ns
     - 0.411 ns at the slow corner (``clk`` and ``test_clk``)
     - sign-off's ``clocks``
   * - power, functional workload
     - no target (reported)
     - 68.69 mW at typical, each partition's 11.37 mW included
     - sign-off's ``power``
   * - top channels
     - at most 40 um
     - 29.44 um between the partition columns, 20.00 um at the die edges
     - ``scripts/integration_positions.py`` on the release run's final DEF

Hand-off views
--------------

``make handoff`` wrote the views of both levels into ``build/handoff/`` (30 views, 558,420,319 bytes). The manifest
below is a copy of that run's ``build/handoff/manifest.tsv``, written by ``scripts/handoff_manifest.py``: each file
with its size in bytes, its SHA-256 and the commit it was built from (2c8d90e, clean). The chain definitions with
their stagger order are also committed in ``views/chains/``, and ``signoff`` compares them with the build
(``[[rebuilt]]``).

.. csv-table:: Hand-off views (``doc/release_manifest.tsv``, copied from the release run's manifest)
   :file: release_manifest.tsv
   :delim: tab
   :header-rows: 1

Known and left open
-------------------

- The top's mutant bar: 23 of 30 caught against 26, after three attempts at the bench. Of the seven survivors, one
  is equivalent by the project's own proof (which sign-off leaves undecided), and six change behaviour only in states
  that the ports cannot reach while fewer labels are in use than the freeing rules allow, or only slot numbers and
  the order of records with equal ``disp_max`` (``signoff/pending``). So the top reaches ``SIGNOFF OPEN`` at best
  with this bench.
- Flat timing's margin in ``func`` at the slow corner is thin (+0.008 ns, from a register of the labeling unit's
  update engine to the enable of a clock gate). Sign-off's own worst setup slack in ``func`` is +0.140 ns, since it
  times the cells on an older revision of their Liberty than the kit's (``runs/release_build.rst``).
- The register clock spread at the top is 1.050 ns at the slow corner (0.434 ns at the fast corner). The worst flat
  paths launch 0.5 to 1.6 ns after their capture clock arrives. The spread is not reduced; where it comes from is in
  ``runs/clock_skew.rst``.
- The top's repair stage takes about four hours at 14 threads, so a release run from an empty ``build/`` takes
  about seven hours with sign-off and hand-off.
- Not measured: glitch power (sign-off's activity comes from a run without cell delays), DRC density (not checked by
  sign-off), and the inside of the SRAM macros (the kit's black boxes).
