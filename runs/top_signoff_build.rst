Top with the slit-free supply taps: rebuild, repair and full sign-off
=====================================================================

This record follows three builds of the top ``obstacle_extractor`` by make
(``make -j6 PARTITION_FROZEN=1 THREADS=12 signoff``, against the partition
signed off at f166afd):

- build A at commit 8de516b: the supply taps laid between two straps of
  their net (958fad0), and the repair stage with buffering on the extracted
  wires, clock loads grouped by place and two antenna rounds. Signed off in
  full, DRC and LVS to their end, with every own check.
- build B at commit 29b5067: the repair stage's buffering split by place
  over the fanout limit, and the test clock's port buffered. The repair
  stage crashed in its first antenna round (below); no database.
- build C at commit 04859c7: build B without the test clock's port buffer.
  Signed off in full, DRC and LVS to their end, with every own check.

The partition's own steps (its sign-off, shift power, scan, reset, physical
and floorplan checks) ran at 8de516b on the partition database of f166afd,
before build A's own steps, in the same build folder (``make -o`` kept make
from running them again for builds B and C): ``SIGNOFF PASS``, 29 checks.

Supply taps
-----------

Each tap landing now runs from one TopMetal2 strap of its net to the next,
27.4 um wide (one pitch of 25.2 um and a strap of 2.2 um) and 40 um high, so
that it needs no slit and its edges are its own straps' edges. Only the
other net's strap inside it is cut back. A width and space check of the grid
in KLayout on the pdn stage's DEF found 10 shapes wider than 30 um and 5
spaces under 1.64 um with the old taps and none with the new ones, and no
other-net shape under a landing (14 with the old taps). Sign-off's DRC
passed on both builds, in 38 minutes where the old taps' run took 2 hours
48 minutes; routing and LVS passed, so the supply short of 19dfadb is gone.

Build
-----

Synthesis, floorplan, placement, the clock tree, global and detailed
routing came out as at 19dfadb, figure for figure: the taps change no
placement. The repair stage differs.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - note
   * - global route, repaired and routed again
     - -0.464
     - -2.078
     - +0.039
     - no overflow, 196 s
   * - detailed route and one antenna round
     - \-
     - \-
     - \-
     - 0 markers, 22 antenna nets, 2,192 s
   * - repair stage, on the extracted wires before repair
     - -2.193
     - -102.9
     - +0.005
     - slow / fast extraction, every mode together
   * - final, build A
     - -1.060
     - -26.50
     - +0.027
     - repair stage 2,698 s
   * - final, build C
     - -0.946
     - -26.00
     - +0.028
     - repair stage 3,169 s

The repair stage (``flow/eco.tcl``) in build A: 46 clock split buffers in
groups halved along the longer side, ``repair_design`` (32 buffers, 28
resized), setup repair (``RSZ-0062``: not every endpoint repaired), 69 hold
buffers, then a buf_4 beside the driver of each of 79 nets within 15% of the
slew limit or 10% of the capacitance limit on the extracted wires (13 more
were port or clock nets, left alone). ``repair_design`` judges its own wire
estimate (``EST-0027``), not the extracted wires: a nand4_1 on 253 um of
routed wire stood at 2.34 ns there and came out at 3.14 ns after the second
route. The whole level was routed again: no marker; 112 antenna nets, 166
diodes, 3 nets, 4 diodes, none left.

Build B also removed the 25 diodes of the test clock's port net and put a
buf_16 beside the five region multiplexers. Its first antenna round after
the second route then crashed in ``repair_antennas``:

.. code-block:: text

   [INFO GRT-0012] Found 115 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...)

Build C is build B without that change: the same 46 split buffers, and 137
buffers on 88 of 101 nets within 25% of the slew limit or 10% of the
capacitance limit, those over the fanout limit split by place. The second
route had no marker; 128 antenna nets, 168 diodes; 3 nets, 6 diodes; none
left.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - build A (8de516b)
     - build C (04859c7)
   * - verdict
     - ``SIGNOFF FAIL``, 28 passed; failed slack, electrical, record
     - ``SIGNOFF FAIL``, 27 passed; failed slack, clocks, electrical, record
   * - drc, lvs, routing, antenna
     - pass; DRC 2,302 s, no marker, no antenna net
     - pass; DRC 2,228 s, no marker, no antenna net
   * - setup, ``func`` slow
     - -0.906 ns, 44 of 13,436 endpoints, 7.04 ns in all; ``u_labeler/issue1_valid`` to ``u_labeler/u_engine1/u_update_combine/first[22]``
     - -0.789 ns, 23 of 13,436 endpoints, 4.92 ns in all; the same start and end
   * - setup, ``capture`` and ``shift`` slow
     - +0.399 ns
     - +0.516 ns
   * - hold, every mode and corner
     - met, +0.050 ns worst (fast)
     - met, +0.050 ns worst (fast)
   * - electrical
     - fail: slew 10 pins (2.848 ns at a pin with a diode, limit 2.507), capacitance 1 pin (308 fF), fanout 4 buffers of the extracted-wire repair (126, 100, 82 and 56 loads on the partitions' ``rd_valid``), test_clk with no port buffer
     - fail: slew 10 pins (2.779 ns at a clock gate's enable, ``_64620_/GATE``, driven by an o21ai_1 260 um away), capacitance 3 pins (328 fF), test_clk with no port buffer; no fanout pin
   * - clocks
     - pass (clock slew 133.8 ps, register skew 0.507 ns, port skew 0.252 ns)
     - fail: one register's clock slew 153.3 ps at typical (limit 150), ``u_labeler/u_records/record[498]``; register skew 0.494 ns, port skew 0.210 ns
   * - power, ir
     - pass: 57.55 mW on the workload; drop 0.517% VDD, 0.181% VSS
     - pass: 57.54 mW; drop 0.515% VDD, 0.182% VSS
   * - gatesim, equiv, rtl, crossings, mutants, coverage, bench
     - pass: gate simulation 20 of 20, mutants 86.7% and 75%
     - pass: gate simulation 20 of 20, mutants 86.7% and 75%
   * - levels, goals
     - pass
     - pass
   * - record
     - error: no row for the top in ``runs/signoff.csv``
     - error: no row for the top

The check lines of build C's run (``build/signoff/steps/signoff-obstacle_extractor.log``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  placement    3 of 3 items passed, 35 s
   PASS  bench        14 of 14 items passed, 36 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  antenna      1 of 1 items passed, 98 s
   PASS  structure    6 of 6 items passed, 126 s
   PASS  crossings    7 of 7 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 162 s
   PASS  parasitics   3 of 3 items passed, 182 s
   FAIL  electrical   21 of 28 items passed, 184 s
   FAIL  slack        56 of 57 items passed, 191 s
   PASS  corners      15 of 15 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  macros       15 of 15 items passed, 232 s
   PASS  exceptions   3 of 3 items passed, 360 s
   PASS  constrained  26 of 26 items passed, 360 s
   FAIL  clocks       12 of 15 items passed, 361 s
   PASS  sdc          30 of 30 items passed, 362 s
   PASS  routing      6 of 6 items passed, 635 s
   PASS  rtl          6 of 6 items passed, 682 s
   PASS  power        3 of 3 items passed, 682 s
   PASS  gatesim      20 of 20 items passed, 737 s
   PASS  ir           2 of 2 items passed, 771 s
   PASS  mutants      2 of 2 items passed, 819 s
   PASS  lvs          12 of 12 items passed, 938 s
   PASS  drc          3 of 3 items passed, 2228 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL obstacle_extractor (not signed off): 27 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults

``record`` stays in error: a top row is written only by a passing run with
``--record``. Build C's clock slew miss is new: its extra repair buffers
leave record[498]'s leaf at 153.3 ps, where build A had 133.8 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - script
     - build A
     - build C
   * - ``scripts/scan_shift.py``
     - pass, all 20 chains
     - pass, all 20 chains
   * - ``scripts/reset_check.py`` (netlists)
     - pass
     - pass
   * - ``scripts/check_floorplan.py``
     - pass, 7 rules
     - pass, 7 rules
   * - ``scripts/physical_report.tcl``
     - pass: hold buffers 0.48% (252 cells), register skew 0.514 ns slow, 0.206 ns fast, channels 29.4 um, standard cells 61.0% of the rows, 85.2% with macros
     - pass: hold buffers 0.48% (252 cells), register skew 0.501 ns slow, 0.223 ns fast, channels 29.4 um, standard cells 61.0%, 85.2% with macros
   * - ``scripts/shift_ir.tcl``
     - pass: worst slot 0.515% (VSS, slot 4, the top's own)
     - pass: worst slot 0.516% (VSS, slot 4)
   * - ``scripts/ir_budget.py``
     - pass: functional 0.854% (VDD) of 2%, shift 0.830% (VDD)
     - pass: functional 0.850% (VDD) of 2%, shift 0.829% (VDD)
   * - ``scripts/flat_timing.tcl``
     - fail at ``func`` slow (-1.060 ns, 127 endpoints), pass in the five other runs; 0 nodes off their net, 0 coupling capacitors left out
     - fail at ``func`` slow (-0.946 ns, 74 endpoints), pass in the five other runs; 0 nodes off their net

Flat timing now grounds each coupling capacitor of a joined boundary net on
the node of its own net (commit 01571f1): before, it took the first node,
which the extracted SPEF often gives from the other net, and the timer warned
35,118 times that a node was not connected to its net. A node that still
lands off its net now fails the run; on a SPEF of another build of the same
top it found 8 and failed.

What comes next
---------------

- Setup in ``func`` at the slow corner: the worst endpoints are in the
  labeling unit's update combine (from ``issue0_valid`` and
  ``issue1_valid``); on build A the worst path spent 2.02 ns in one nor4_1
  (``_34389_``) at 2.53 ns of slew on the second route's wire; the repair stage's setup repair
  cannot close them on routed wires. They need a pipeline stage or a
  shorter cone in the RTL (a change after freeze, whose reason is this
  report), or placement that keeps the cone together.
- Slew and capacitance pins that the second route or its diodes make. The
  nets that miss were well inside the limits on the first route's wires (an
  o21ai_1 to a clock gate's enable 260 um away at 1.46 ns, a nor4_1 at
  1.02 ns) and came out at 2.5 to 2.8 ns after the second route, with no
  cell moved (the largest move in the stage was 27 um, all of resized
  cells). A second repair round needs the router to accept wires read back
  from the database (``DRT-1010``); failing that, the clock gates' enable
  drivers need sizing before the first route.
- The test clock's port buffer, without destroying the port's diodes in the
  session (the crash of build B).
- The register at 153.3 ps of clock slew.
