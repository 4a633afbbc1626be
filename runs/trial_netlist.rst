Trial netlist: bench, mutants and placement of both levels
==========================================================

This record covers the first runs of the full-size RTL at ``LANES`` = 3: the
bench and mutants through ``signoff``, and the flow of both levels through
global placement at 8.695 ns. The commit that these figures come from is the
one that adds this record.

Bench
-----

``signoff run signoff/obstacle_extractor.toml --only lock,design,bench`` and the
same for the partition, which is tested where it stands in the top's bench:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 28 s
           note: the runs took 86 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_lanes=3 bench_list_cycles=2582

All ten runs pass at both levels. The workload's list latency is 2,582 clocks
against the bound of 1,024 + 7,680/3 = 3,584. The runs first took 86 s of
processor time together, over the 40 s that the bench rules aim at, because
every run played full 1080-line frames (about 520,000 clocks each); see
Mutants for the cut to about 38 s.

Mutants
-------

The first top run missed both bars:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 678 s        (disparity_histogram)
   FAIL  mutants      0 of 2 items passed, 496 s        (obstacle_extractor)
           fail all: 80 % (at least 85), 24 of 30 caught
           fail control: 65 % (at least 70), 13 of 20 caught

The bench then gained capture-mode resets in which the four partitions' ready
bits must rise together, a union map that joins three roots in one beat in
every order, a queue fill on the 1,920-blob map with ``obs_ready`` low seven
clocks in eight, and a check that no readout starts while a stripe still
streams. Frames that carry only a label map, or are dropped anyway, now stop
after the lines they need and end by time-out, which took the ten runs from
86 s to about 38 s of processor time. The second run passed at both levels:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 220 s        (obstacle_extractor)
   PASS  mutants      2 of 2 items passed               (disparity_histogram)

.. list-table::
   :header-rows: 1

   * - level
     - all, before
     - all, after
     - control, before
     - control, after
   * - ``obstacle_extractor``
     - 24 of 30
     - 26 of 30
     - 13 of 20
     - 15 of 20
   * - ``disparity_histogram``
     - pass
     - 27 of 30
     - pass
     - 19 of 20

Survivors left at the top, and why no test catches them yet:

- the slot ring's reset value (13) and the stagger gate enable of region 2
  (15, 93) change only the clocking in ``shift``, where every flip-flop takes
  scan data, and the RTL has no scan path, so no port shows them until the
  chains are stitched and the scan shift simulation runs;
- ``read_fold`` without reset (0) is read only with ``read_valid``, which is
  reset and rewrites it, and the union pick (14) needs two different roots
  above two adjacent cells, which the labeling never leaves;
- the second union's rename in the line buffer (92) and of a pending fold's
  target (96) need a fold pending on the middle or right root of a three-root
  beat one or two beats later; no case builds that pattern yet;
- the output buffer's pop (99) changes ``obs_data`` only while ``obs_valid`` is
  low, which the interface leaves undefined, and the table fetch interlock
  (103) never waits, since a fetch takes 2 clocks and a map row at least 15.

The partition's survivors are the reset synchronizer's first stage and
``p4_read`` without reset, the reset mux's raw input, and two terms of
``hist_busy`` and ``writes_pending`` that the pipeline's timing makes
redundant.

Placement
---------

``make place`` with ``THREADS`` = 8. Both levels meet the placed-timing
requirement (worst slack no worse than -0.43 ns, 5% of the period) at the slow
corner in ``func``, with 5% OCV and 250 ps setup uncertainty:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - cell area (um2)
     - start utilization
     - worst slack (ns)
     - TNS (ns)
   * - ``disparity_histogram``
     - 797.36 x 1011.26
     - 27,642
     - 55.7% of the core less macros, 82.1% with macros
     - +0.869
     - 0.000
   * - ``obstacle_extractor``
     - 1668.96 x 2881.68
     - 658,680
     - 55.1% of the band's rows, 84.2% with macros
     - +0.039
     - 0.000

The partition's worst paths run from the banks' read data to the read
registers (bank clock to output 6.98 ns with derate). The top's worst paths
run through the labeling unit's record combine into ``fold_record`` and
``rec_data``. Before setup repair the top missed by 1.078 ns, first on the
reset distribution to the slot table and then on the record combine.

The first floorplan gave every constant memory pin its own tie cell (1,036 in
the partition), which the core size left out, so the partition started at
74.2% and the floorplan rules failed. The floorplan now splits each tie net
into tie cells of eight pins before it sizes the core, which brought the
partition to 128 tie cells and the rules to a pass.

Not run
-------

Global routing was estimated outside the make flow on an earlier placement:
1,919 overflow in the partition and 12,787 in the top (mostly Metal3), with a
worst slack of -9.84 ns once routed wires were counted in the top. Its cause
is not found yet. Hold, clock trees, scan stitching, routing, power and IR have
not been run.
