Release run at 440aaf0, first part
==================================

The release run: a clean checkout of commit 440aaf0 with an empty ``build/`` (a link to a new folder), then
``make THREADS=4 gds-disparity_histogram abstract-disparity_histogram && make -j6 THREADS=8 signoff``. It is the
first run of the repair stage of 440aaf0 (wire-bound nets cut in their wire, sign-off's constraints for the test
controls and ``rst_n`` in the stage) from an empty build. The run had reached the top's repair stage when the
session that started it ended, so the top's repair stage, GDS and sign-off were not run to their end and must run
again. Figures below are from the run's own logs.

Partition
---------

Stage log: synthesis 1,008 cells; floorplan 55.5% of the rows; placement +0.605 ns; clock tree +0.736 / +0.046 ns;
routing 1,089 s, +0.690 / +0.050 ns; final +0.120 / +0.035 ns (flow constraints).

``signoff run signoff/disparity_histogram.toml --release`` on this build (signoff 1.6d): ``SIGNOFF PASS``, 32
checks passed, ``frozen`` and ``levels`` not applicable; every ``[[fault]]`` caught (3 of 3, with the two that
need ``release = true``); ``record`` 17 of 17 items within 2% of ``runs/signoff.csv``; ``rebuilt`` passes, so
``views/chains/disparity_histogram.chains`` equals the chain file of this build. Figures of that run: setup
+0.829 ns (slow), hold +0.035 ns (fast), register clock skew 0.349 ns, mutants 90% and 95% (control), power
11.37 mW, IR drop 0.165%, 0 DRC violations, die 844,546 um2.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result (flow constraints)
   * - synthesis
     - 78 s
     - 50,152 cells
   * - floorplan
     - 5 s
     - 50.3% of the rows, 80.2% with macros
   * - placement
     - 511 s
     - -0.083 ns, TNS -0.215
   * - scan
     - 61 s
     - -0.250 / -0.371 ns
   * - clock tree
     - 785 s
     - -0.744 / +0.048 ns after repair
   * - global routing
     - 901 s
     - -0.896 / -0.068 ns after repair
   * - detailed routing
     - 8,730 s
     - 0 violations; first route 71 minutes, one antenna round (368 nets, 528 diodes) and its reroute
       57 minutes, 14 antenna nets left to the repair stage
   * - repair stage (running at the end)
     - \-
     - first round: -1.055 / -0.133 ns extracted; after the full route -1.918 ns (TNS -1,027.6) extracted;
       second round's repair +0.014 / +0.050 ns

Detailed routing took 2.4 hours against about one hour in run B. Its first pass and its antenna reroute each ran
near an hour; the cause was not looked into.

Left to run: the top's repair stage, fill and GDS, ``make signoff`` and ``make handoff`` from a clean checkout of
one commit, then release 1.0.
