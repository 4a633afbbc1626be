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

Release run at e016638
======================

The second release run: a clean checkout of commit d67537c with an empty ``build/`` (a link to a new folder), moved
to commit e016638 once the partition had been built, then ``make THREADS=4 gds-disparity_histogram
abstract-disparity_histogram``, ``make THREADS=12 gds-obstacle_extractor``, ``make -j6 signoff`` and ``make
handoff``. Commit e016638 changes only the top's repair stage (``flow/eco.tcl``) and its rule in the ``Makefile``,
which no stage of the partition reads, so the partition's stages have the same inputs at both commits. In e016638
the top has no separate detailed-routing stage: the repair stage starts from the global-route database, routes the
level in detail and runs its repair rounds in the same session, each routing only the nets that it changed
(``runs/top_eco_incremental.rst``, attempt 4). Figures below are from the run's own logs.

Partition
---------

Every stage log repeats the first release run: synthesis 1,008 cells, placement +0.605 ns, clock tree +0.736 /
+0.046 ns, routing 1,258 s to +0.690 / +0.050 ns, final +0.120 / +0.035 ns (flow constraints). ``signoff run
signoff/disparity_histogram.toml --release`` on this build: ``SIGNOFF PASS``, 32 checks passed, ``frozen`` and
``levels`` not applicable, every ``[[fault]]`` caught (3 of 3), ``record`` 17 of 17 items within 2% of
``runs/signoff.csv``, setup +0.829 ns, hold +0.035 ns, power 11.374 mW, die 844,546 um2.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result (flow constraints)
   * - synthesis
     - 79 s
     - 50,152 cells
   * - floorplan
     - 5 s
     - 50.3% of the rows, 80.2% with macros
   * - placement
     - 629 s
     - -0.083 ns, TNS -0.215
   * - scan
     - 55 s
     - -0.250 / -0.371 ns
   * - clock tree
     - 860 s
     - -0.744 / +0.048 ns after repair
   * - global routing
     - 999 s
     - -0.896 / -0.068 ns after repair
   * - repair stage: clock split and global route
     - about 4 minutes
     - 8 split buffers; no overflow, 7.06 m of global route
   * - repair stage: detailed route
     - 48 minutes
     - 0 violations
   * - repair stage: first round
     - about 98 minutes
     - extracted -1.053 / -0.056 ns (TNS -115.9); 371 buffers on extracted wires, 12 cells resized, 191 hold
       buffers; -0.098 / +0.050 ns before its route; 978 nets routed again (574 cells new or moved); its
       detailed route 83 minutes, from 25,054 markers after the first pass to 0
   * - repair stage: first antenna round
     - 54 minutes
     - 367 nets over the antenna ratio after the first round's route, 489 diodes; its detailed route went from
       15,213 markers after the first pass to 63 after the sixth in 21 minutes, then spent 24 minutes on its
       seventh pass on one thread, and ended at 0; 22 nets still over the ratio
   * - repair stage: second antenna round
     - 16 minutes
     - 25 diodes, 0 markers, no net over the antenna ratio
   * - repair stage: last round
     - running at the end
     - extracted -0.029 / +0.044 ns (flow constraints); 75 buffers on extracted wires, 1 cell resized, 3 pin
       swaps, 6 hold buffers; +0.007 / +0.050 ns before its route; 121 nets routed again (82 cells new or moved),
       whose detailed route was running at the end

The session that started the run ended while the repair stage was in its last round, so that round's route, fill,
GDS, ``make signoff`` and ``make handoff`` did not run, and there is no sign-off of the top at
e016638. The figures of the top in the README remain those of ``make signoff`` at bbbbe45.

What the run showed about the time of the top:

- The stages up to global routing took 44 minutes at 12 threads, and the repair stage's first detailed route 48
  minutes. The separate routing stage of the first release run (8,730 s) is gone.
- A round's detailed route of 978 changed nets took 83 minutes, longer than the first route of the whole level:
  the router's first pass runs over the whole level and left 25,054 markers. The two antenna rounds' routes took 54
  and 16 minutes, the first of them 24 minutes on one thread in a single pass. Before the last round's route the
  stage had spent 201 minutes in detailed routing at 12 threads, and the top 4 hours 40 minutes from synthesis.
- So that a whole release run, sign-off included, fits in six hours, the next change has to cut the number of
  detailed routes: put the first round's diodes in with its repairs so that one route serves both, and find why a
  route of 978 nets starts from 25,054 markers (the round's 574 new and resized cells were legalized up to 75.6 um
  from where repair put them, onto rows whose wires were already routed).
