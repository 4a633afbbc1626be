Top with the upright memory stack: routing, repair and sign-off
===============================================================

This record follows the top ``obstacle_extractor`` built by make at commit
19dfadb (``make THREADS=12 PARTITION_FROZEN=1 gds-obstacle_extractor``,
against the partition signed off at f166afd), with the memories upright at
the band's west end (``top_floorplan.rst``), then the repair stage on its
routed wires and the sign-off of both.

Build
-----

Placement and the clock tree came out as in the floorplan trial at three
threads, figure for figure, so the thread count did not change them.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - note
   * - placement
     - +0.004
     - 0.000
     - \-
     - 332 s
   * - scan
     - -0.136
     - -3.917
     - -0.431
     - before hold repair
   * - clock tree
     - -0.513
     - -1.960
     - +0.050
     - 210 s
   * - global route, first
     - -0.765
     - -156.1
     - -0.018
     - no overflow, 5.41 m
   * - global route, repaired and routed again
     - -0.464
     - -2.078
     - +0.039
     - no overflow; 7 buffers, 54 resized, 27 hold buffers
   * - detailed route and one antenna round
     - \-
     - \-
     - \-
     - 0 markers, 22 antenna nets left, 2,674 s
   * - final (extracted, slow / fast)
     - -2.193
     - -102.9
     - +0.005
     - flow constraints, every mode together

The detailed router cleared every marker in six passes (30,592, 12,885,
12,257, 589, 27, 0), where the previous floorplan had 16,303 after two. The
antenna round found 402 nets (419 pins), inserted 548 diodes and routed
again in seven passes to no marker, leaving 22 nets over the ratio.

The worst paths on the extracted wires are the labeling unit's update
combine, whose small gates now drive the detailed wires and the diodes:

.. code-block:: text

   -2.193  u_labeler/issue0_valid  ->  u_labeler/u_engine0/u_update_combine/first[52]
             _60990_/Y (sg13g2_nand4_1) drives 0.104 pF, 1.89 ns slew
             _61025_/Y (sg13g2_nor4_2)  drives 0.096 pF, 1.45 ns slew

Sign-off of the routed top
--------------------------

``make -j5 PARTITION_FROZEN=1 signoff`` ran every step on this database, the
partition's own run included (``SIGNOFF PASS``, 29 checks, on the partition
database of f166afd, whose rebuild at this commit came out identical but for
the GDS's time stamp).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first failure
   * - lock, design, size, placement, bench, grid, structure, coverage, crossings, parasitics, corners, macros, exceptions, constrained, sdc, equiv, rtl, power, gatesim, ir, mutants
     - pass
     - gate simulation 20 of 20, crossings 7 of 7; static drop 0.48% (VDD) and 0.13% (VSS) on the functional workload, 0.11% on the shift workload (top shift power 15.7 mW)
   * - clocks
     - pass (15 of 15); failed before on port skew (1.66 ns) and clock slew (2.2 ns)
     - \-
   * - slack
     - fail (54 of 57 items); every hold, recovery and removal item passes
     - setup -2.038 ns in ``func`` (116 of 13,436 endpoints), -0.733 ns in ``capture`` and ``shift``, ``u_labeler/issue0_valid`` to ``u_labeler/u_engine0/u_update_combine/first[52]``
   * - electrical
     - fail (12 of 28 items)
     - slew 2 pins (2.7 ns, limit 2.507), capacitance 1 pin (320.9 fF, limit 300), fanout 21 clock buffer pins (32, limit 8)
   * - antenna
     - fail
     - 22 nets, ratio up to 241.6 against 200
   * - routing
     - fail (5 of 6 items); no router marker
     - one short of VDD and VSS on TopMetal2 at (247.4, 3055.7) um
   * - lvs
     - fail (11 of 13 items)
     - the same short; the partition's inside was not judged, because the top's run started before the partition's had passed (``make`` now orders them)

The short lies under the north-west supply tap. ``flow/pdn.tcl`` cuts the
straps of the other net under each tap, but left the via arrays that join a
partition's TopMetal1 pin to such a strap, and each carries TopMetal2 along
the pin. With the stack at the west end, one of them reached under the tap.
The tap code now drops those via arrays too; a pdn stage run with it shows no
shape of the other net under any tap (14 were there before). It takes effect
at the next rebuild, so this database still has the short.

DRC ended after 2 hours 48 minutes with only the supply taps flagged:

.. code-block:: text

   rule/Slt.c.TM2  10 of 'Max. TopMetal2 width without requiring a slit = 30.00', every 40 x 40 um tap landing
   rule/TM2.b       5 of 'Min. TopMetal2 space or notch: 2.0 um', a landing 0.465 um from its own net's strap

Both come from ``flow/pdn.tcl``'s taps: a landing must either merge with the
strap beside it or keep its distance, and must be slotted or built from
narrower straps. The run's ``levels`` check failed because the top's run
read the partition's run folder while that run was still going, and
``record`` has no row for the top, since none has been recorded.

The clock buffers over the fanout limit are the tree builder's root buffers
of small gated clocks: it drives a gated clock of up to 32 registers from
one buffer. The repair stage below splits them.

Repair on the extracted wires
-----------------------------

``flow/eco.tcl`` (commit d6f4b0d) starts from the routed database, extracts
it at every corner and repairs on those parasitics. Its first form unrouted
only the nets of new and moved cells and routed them again in detail, but the
router stopped on wires read back from the database: those that it had taken
to a pin off the track grid (the top's ports, the partitions' pins) came back
as diagonal segments.

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1648.8, 1320.06) end=(1673.28, 1320.48), layer Metal3 on net obs_data[37]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(639.36, 2010.96) end=(639.68, 2013.06), layer Metal5 on net net93

With the port nets unrouted too, the partitions' pin nets failed the same
way and the first pass ran into 241,897 markers, so the stage now unroutes
every signal net and routes the repaired placement again from the start,
with one more round of diodes. It also splits the tree builder's
over-fanout clock nets into buffers of eight loads each.

.. list-table::
   :header-rows: 1

   * - figure
     - routed (19dfadb)
     - after the repair stage (d6f4b0d)
   * - clock split buffers, repair buffers, resized cells, hold buffers
     - \-
     - 46, 32, 211, 69
   * - global-route overflow, wire
     - 0, 5.41 m
     - 0, 5.44 m
   * - router markers, antenna nets
     - 0, 22
     - 0, 5
   * - final report setup / TNS / hold (ns)
     - -2.193 / -102.9 / +0.005
     - -0.935 / -15.85 / +0.022
   * - sign-off setup in ``func``
     - -2.038 ns, 116 endpoints
     - -0.778 ns, 22 endpoints, 5.35 ns in all
   * - sign-off setup in ``capture`` and ``shift``
     - -0.733 ns
     - met
   * - sign-off hold, every mode
     - met
     - met (+0.044 ns worst)
   * - electrical
     - 2 slew, 1 capacitance, 21 clock fanout pins
     - 10 slew (worst 3.14 ns), 1 capacitance (307 fF), no fanout pin
   * - clocks
     - pass
     - fail: one register's clock slew 183 ps at typical (limit 150)
   * - routing, LVS
     - the supply short
     - the supply short only; the partition's inside taken from its passing run

The repair stage ran in a build folder of its own at twelve threads with the
committed scripts, and its database was put in place of make's, with the
stage's key made by make, so that make finished, filled and streamed it. The
sign-off of the repaired top was a partial run (``--only placement, grid,
macros, routing, antenna, parasitics, corners, slack, clocks, electrical,
lvs``, folder ``build/signoff/top_eco``). DRC, gate simulation, power and IR
were not run on it.

Own checks
----------

Run by ``make signoff`` on the routed top of 19dfadb unless said otherwise:

.. list-table::
   :header-rows: 1

   * - script
     - result
     - figure
   * - ``scripts/scan_shift.py``
     - pass
     - all 20 chains of the final netlists under the stagger (top 1,625, 1,624, 1,623, 1,624)
   * - ``scripts/reset_check.py``
     - pass
     - RTL and final netlists of both levels
   * - ``scripts/check_floorplan.py``
     - pass
     - both final DEFs, 7 rules each
   * - ``scripts/physical_report.tcl``
     - pass
     - hold buffers 0.35% (183 cells), register skew 0.50 ns slow, channels 29.4 um; on the repaired top 0.48% (252 cells), 0.479 ns
   * - ``scripts/shift_ir.tcl``
     - pass
     - worst shift slot 0.545% (slot 4, the top's own), each partition's slot under 0.19%
   * - ``scripts/ir_budget.py``
     - pass (run by hand after the sign-off runs)
     - functional 0.81% (VDD) and 0.31% (VSS) of 2% at 1.25 times both levels; shift 0.87% and 0.82% with the top's worst slot
   * - ``scripts/flat_timing.tcl``
     - fast corners pass, slow corners fail
     - the setup misses above; the boundary nets' SPEF still joins with 'not connected' warnings, so its boundary wires are not trusted

The first ``make -j5 signoff`` started flat timing and the top's physical
report before the sign-off runs whose parasitics they read had written them,
and the top's LVS before the partition's run had passed; ``make`` now orders
those steps, and they were run again after the sign-off runs.

What comes next
---------------

- Rebuild with the tap fix of 6c162a1, which removes the supply short.
- A second repair round on the extracted wires for the last 22 setup
  endpoints (the labeling unit's update combine and the drain path to
  ``fold_record``), the 10 slew pins and the capacitance pin, and a second
  round of diodes for the last 5 antenna nets.
- Place the clock split buffers nearer their loads, or use a stronger one,
  for the register whose clock slew is 183 ps at typical.
- Rebuild the supply taps to pass TM2.b and Slt.c.TM2: merge each landing
  with its own net's strap beside it and slot it.
- Run the full sign-off, DRC to its end included, on the repaired top.
