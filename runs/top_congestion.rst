Top global-route congestion and routed-wire timing
===================================================

The placed top met the placed-timing rule (+0.039 ns at 8.695 ns, slow corner,
``func``), but a global route of the same placement overflowed badly and lost
ten nanoseconds once the routed wires were counted. This record covers the
diagnosis, the floorplan change that followed and the new global-route stage
``make groute-obstacle_extractor``. Every run used the same synthesized
netlist (36,081 cells, ``LANES`` = 3) and 8 threads. The partition's views
were written again between the first and the later runs, with the same pins.
Detailed routing was not run.

Cause
-----

The two memories stood at the east end of the band, in the middle of its
height, facing each other across a four-row channel. The memories block
Metal1 to Metal4, so a signal can cross the 785 um wide stack only on
TopMetal1, which has about 200 tracks there after the adjustment and the
power straps. The placer sees no such limit. It spread the labeling unit's
record file (2,560 flip-flops, a quarter of the band's cell area) over the
rows above and below the stack, and 477 nets had pins on both sides of it
within its width. The north-east partition's pins, which face the band right
above the stack, add up to 163 more.

The router then pushed whole nets through the partitions, whose abstract
blocks every signal layer: about 50 nets (``fetch_req``, ``rd_addr[0]``,
``u_labeler/u_engine0/issue_record[27]`` and others) ran 109 GCells each
straight across ``u_histogram_1`` from the middle channel to the east
channel. Sorted by place, the overflow of the first run was:

.. list-table::
   :header-rows: 1

   * - where
     - overflow
   * - across the partitions (zero capacity), nearly all in ``u_histogram_1``
     - 5,863
   * - over and around the memory stack, mostly vertical
     - 4,745
   * - band west of the stack (x = 800 to 1,000 um), where detours squeezed past
     - 1,657
   * - middle channel and partition pin edges
     - 141

The lost slack came from the same detours. The worst path at global route ran
from ``u_labeler/issue0_valid`` through the record file's read multiplexer to
``u_labeler/fold_record[37]``, and one ``sg13g2_nand4_1`` on it drove 0.639 pF
of detoured wire with an 11.4 ns slew (8.0 ns of delay). Placement's repair
had judged that net on its estimated length.

Fix
---

``flow/floorplan.tcl`` (top part only) and ``flow/obstacle_extractor.tcl``:

- The memories stand back to back: the table (lower) as drawn, with its pins
  facing south, and the queue (upper) mirrored, with its pins facing north.
  No channel carries two rows of memory pins any more.
- A placement blockage of ``memory_escape`` = 7.56 um (two rows) stands in
  front of each memory's pin edge, so that the Metal2 escape wires are not
  crowded by cell pins.
- The stack stands ``memory_north_strip`` = 60.48 um (16 rows) below the
  band's north edge instead of in the middle of the band. The rows above it
  are then few, and the record file no longer straddles the stack: 99 nets
  have cells on both sides of it, against 477.

``flow/groute.tcl`` is a new stage after placement
(``make groute-obstacle_extractor``). It keeps 65%, 50% and 15% of the tracks
back on Metal2, Metal3 and Metal4 to TopMetal1, routes with up to
``groute_iterations`` = 30 rounds, and reports congestion and timing on the
routed wires (``reports/groute_congestion.rpt``, ``groute_setup.rpt``,
``groute_electrical.rpt``).

The first run below already used these layer adjustments, so they are not
what changed the congestion. The earlier route in the trial-netlist record,
whose settings were not kept, overflowed by a similar 12,787. The adjustments
leave the detailed router its room on Metal2 and Metal3.

Results
-------

The die (1668.96 x 2881.68 um) and the band's utilization (55.1% of its rows)
did not change. "Global route" figures are from ``estimate_parasitics
-global_routing`` at the slow corner in the flow's constraints, with no repair
on the routed wires.

.. list-table::
   :header-rows: 1

   * - run
     - rounds
     - overflow
     - wire (m)
     - placed WNS / TNS (ns)
     - global route WNS / TNS (ns)
     - route time
   * - memories facing each other, mid-band (before)
     - 30
     - 12,406
     - 6.24
     - +0.039 / 0.000
     - -10.342 / -13,455.1
     - 19 min 09 s
   * - back to back, escape strips, mid-band
     - 15
     - 2,948
     - 5.29
     - -0.007 / -0.007
     - -2.416 / -312.0
     - 4 min 32 s
   * - as above, stack 98.28 um below the north edge
     - 15
     - 942
     - 4.87
     - +0.006 / 0.000
     - -1.612 / -60.8
     - 2 min 43 s
   * - as above, rows over the stack at 30% density (rejected)
     - 15
     - 2,255
     - 5.08
     - +0.019 / 0.000
     - -0.941 / -58.7
     - 2 min 51 s
   * - stack 60.48 um below the north edge (kept)
     - 15
     - 882
     - 4.83
     - -0.010 / -0.020
     - -2.127 / -77.9
     - 2 min 05 s
   * - kept floorplan, ``flow/groute.tcl`` as committed
     - 30
     - 543
     - 5.15
     - -0.010 / -0.020
     - -3.049 / -175.4
     - 5 min 44 s

Overflow by layer, first run and the kept floorplan (15 rounds):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          129503         88278           68.17%             1 /  2 / 1208
   Metal3          221449        158070           71.38%             4 /  1 / 5292
   Metal4          318775        183460           57.55%             1 /  9 / 3528
   Metal5          393660        221099           56.16%             7 /  2 / 1823
   TopMetal1        32890          7393           22.48%             1 /  3 / 555
   Total          1096277        658300           60.05%            14 / 17 / 12406

   Metal2          129532         73021           56.37%             0 /  1 / 16
   Metal3          221558        126810           57.24%             2 /  1 / 24
   Metal4          317353        154420           48.66%             0 /  2 / 489
   Metal5          392958        158847           40.42%             2 /  1 / 48
   TopMetal1        32890          4938           15.01%             0 /  2 / 305
   Total          1094291        518036           47.34%             4 /  7 / 882

Thirty rounds took the kept floorplan from 882 to 543 overflow, at the cost of
longer detours (4.83 to 5.15 m) and 0.9 ns of slack. With the kept floorplan
the worst paths are the north-east partition's readout answer
(``u_histogram_1/rd_valid`` and ``rd_data``) into
``u_readout_sequencer/slot_data``: the partition's pin drives 0.33 pF, and
cells that placement sized for a short net drive 0.2 to 0.43 pF of wire that
turns around the stack. Next come the record-file paths described below.
``groute_electrical.rpt`` lists 173 slew and capacitance misses on the routed
wires. The largest groups are on the queue's inputs (``A_DIN``, ``A_BM``)
and in ``u_record_output``:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   u_record_output/u_queue/u_macro/A_DIN[45]    0.60    4.11   -3.51 (VIOLATED)

Repair on the routed wires was tried on the last row's database and is not in
the stage. ``repair_design`` found 66 slew and 26 capacitance violations and
inserted 91 buffers in 76 nets in about three minutes, but the incremental
reroute that followed (``global_route -start_incremental``,
``detailed_placement``, ``global_route -end_incremental``) had not ended after
20 minutes and was stopped. Run inside the incremental session, the same
``repair_design`` made no progress in 15 minutes. Slack after repair is
therefore not known.

What failed or stays open
-------------------------

- A fence that held the labeling unit below the stack was refused
  (``GPL-0301``, 308% utilization outside it). Only the named flip-flops keep
  their module's name in the flat netlist, so the fence's group left out the
  logic, which then had to fit in the rows outside the fence.
- A blockage at 30% density over the rows above the stack emptied them. The
  queue's pins then faced empty rows, every queue net crossed the stack, and
  the overflow rose from 942 to 2,255.
- Of the 543 left, about 480 lies over the stack or within 15 um of it, on
  Metal4 and on TopMetal1. The north-east partition's pins face the band right
  above the stack, and no memory position in the band avoids every
  partition's pin span, because the gap between the spans (535 um) is
  narrower than a memory (785 um).
- The partitions' output pins drive their nets in the top directly
  (``rd_valid`` drives 0.33 pF). Buffers at those pins, or repair on the
  routed wires, are needed for the readout answer.
- The path from the record file's read ports through the merge to the record
  file and to ``fold_record`` and ``rec_data`` has about 26 cell levels and
  6 ns of cell delay at the slow corner, so under 1.5 ns is left for wires
  across a file that spans half a millimetre. It was the worst path in the
  first four runs above. A register stage or a narrower read multiplexer in
  the RTL (``rtl/label_record_file.sv``, ``rtl/label_update_engine.sv``,
  ``rtl/blob_labeler.sv``) would give it room that no placement gives.
- Clocks are ideal. The gated clock of the top's region (1,083 sinks) and the
  128 clock gates' nets are routed as plain nets here, which adds wire that
  the tree will change.
- Hold, the clock tree, detailed routing and antennas were not run, and the
  global routes were not checked against the detailed router.
