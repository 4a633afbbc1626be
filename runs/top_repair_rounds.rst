Repair stage on the routed top: sign-off of the build of 6886012 and the second round
=====================================================================================

The clean build of commit 6886012 (``runs/top_labeler_build.rst``) was continued by make at commit b1b84fc, whose
repair stage leaves the output ports' buffers free for hold repair. Only the repair stage and the stages after it
ran again (``make -j3 THREADS=12 signoff-built``, 56.5 minutes for the repair stage), and ``make -j6 signoff`` then
ran at commit 4adfeed on the same build, whose sign-off inputs differ from b1b84fc only in the bench and the
project's scripts.

Sign-off of that build
----------------------

The partition passed every check but ``faults`` and ``record``: the reset check's fault could not run its clean
case (the check wrote its elaborated RTL to a relative path that did not exist in its working folder, fixed in
b5bc03e), and the bench figures had moved with the bench (renewed with ``--only bench --record``). Before that
run, the partition's ``gatesim`` had failed in every run on the merge table's row-end assertion, which fired on the
random register values before the bench's first reset; the assertion now starts at the first reset (f8dd9c5).
Run again at commit 153d137 on the same partition build, with the lock compared, the partition printed
``SIGNOFF PASS`` with 32 checks (setup +0.829 ns, hold +0.035 ns, within its recorded figures).

The top passed 23 checks, among them ``drc`` (34 minutes), ``lvs``, ``gatesim`` (24 runs on both netlists),
``power`` (68.7 mW) and ``ir``. It failed or left open:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - finding
   * - slack
     - setup in ``func`` at the slow corner -1.323 ns, 368 endpoints, TNS -127.8 ns, from ``u_labeler/read1_slot``
       into engine 1's update combine; recovery in ``capture`` and ``shift`` -0.486 ns on 288 endpoints from
       ``rst_n``; hold at the fast corner -0.022 ns on 6 endpoints (scan data pins in the record file)
   * - electrical
     - 47 slew pins at the slow corner (worst 3.062 ns), 7 capacitance pins (worst 473 fF), and 15 bit-mask pins of
       the record queue's memory at 0.418 ns against its own limit of 0.38 ns at the fast corner
   * - antenna
     - ``test_mode`` on Metal2 at its port buffer, ratio 684.85 against 200, left after the stage's two rounds of
       diodes
   * - rebuilt, clocks, levels, record
     - the committed chain file was that of the build of 04859c7; the pending row for clock slew no longer matched
       any miss; the partition's run had failed; the top has no recorded row yet
   * - mutants
     - 23 of 30 (bar 26), 14 of 20 (bar 14)

The project's own checks passed for scan shift through all 20 chains, the reset check on both netlists, the
physical figures (hold buffers 1.68% of the cell area, 1,115 cells), the shift IR by slot and the IR budget, and
the floorplan rules. Flat timing failed in all six runs on the same setup paths and on removal checks from
``top_sync_rst_n`` (-0.048 ns at the fast corner, 16 endpoints). The reset check on RTL failed to compile: Icarus
reads neither the labeling unit's streaming concatenations nor its part selects under a loop index, so the check now
elaborates the RTL through Yosys first (f8dd9c5).

Causes
------

Most of the setup, recovery and electrical misses run through fanout buffers that the repair stage's
``repair_design`` inserted as ``sg13g2_buf_1``. The stage repairs on the extracted wires, but a net that the repair
creates has no extracted wire, and the repair then sizes its buffer on pin loads alone (the EST-0027 warning in the
stage's log). Routed, such a buffer drove eight loads over 700 um::

   8  441.6637    2.7855    2.0323   11.5740 ^ fanout34159/X (sg13g2_buf_1)     (setup path, func, slow)
   8  186.7210    1.1798    1.1080    3.4387 ^ fanout34192/X (sg13g2_buf_1)     (reset path, capture, slow)

The rest came from the stage's second full route, which detoured nets that the first round had left well within
the margins. On the same nets of the first and the second route (slow corner, extracted):

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - first route: wire, slew
     - second route: wire, slew
   * - ``_34504_``
     - ``sg13g2_a21oi_1``
     - 216 um, 0.68 ns
     - 1,067 um, 2.91 ns
   * - ``_07498_``
     - ``sg13g2_nor2_1``
     - 139 um, 0.49 ns
     - 1,007 um, 2.82 ns
   * - ``_00785_``
     - ``sg13g2_o21ai_1`` (clock gate enable)
     - 508 um, 1.74 ns
     - 894 um, 2.96 ns
   * - ``tie_net_2``
     - ``sg13g2_tiehi`` (8 bit-mask pins)
     - 1,453 um
     - 1,656 um, 0.418 ns at the fast corner

Global routing of the repair stage ended without overflow (45.6% of the resources in use), so the detours are the
detailed router's.

Changes
-------

Commits 21e5522, bac21cb, 153d137 and 5c1e357 change the repair stage (``flow/eco.tcl``):

* ``repair_design`` and setup repair may not insert ``sg13g2_buf_1`` or ``sg13g2_buf_2``; hold repair still may.
* The pass that buffers nets over the margins also reads the fast corner, where the memories have their own pin
  limits, and gives each load of a tie cell a tie cell of its own beside it instead of a buffer.
* After the full route, a second round in the same session extracts the new wires, repairs setup and hold,
  buffers the nets over the margins, unroutes only the nets whose pins or cells changed, and routes them with
  ``global_route -start_incremental`` / ``-end_incremental`` and the detailed router. Routed wires read back from a
  database stop the detailed router (``runs/top_eco_incremental.rst``), so the round runs where the routers still
  hold their own wires, as the antenna rounds do.
* Up to three rounds of diodes instead of two.

The first run of the second round stopped in its setup repair, when a buffer removal merged two nets that the
incremental global router could not follow::

   [ERROR GRT-0013] Net net23905 is not present in FastRouteCore structures when trying to merge with net net34079

The round's setup repair therefore removes no buffers. A trial of the round on the partition (its clock-stage
database, routed in the same session, with 3 threads) then showed that ``insert_buffer`` already takes the wires of
the nets it splits, so the round found no wire to remove, counted no net and skipped its detailed route; every
changed net is now counted.

Run with the second round
-------------------------

The repair stage of the same build was run again at commit a29c0dc (``make -j3 THREADS=12 signoff-built`` in a copy
of the build folder, 81 minutes for the stage), and ``make -j6 signoff`` followed at the same commit, with the
partition's sign-off taken from its passing run at 153d137 (``make -o step-signoff-disparity_histogram``). The
stage's own log gives:

.. list-table::
   :header-rows: 1

   * - step
     - result (flow constraints, test controls free)
   * - first round, on the first route
     - -0.928 ns extracted; -0.338 ns after setup repair (``scan_en``); 335 hold buffers; 201 buffers on 145 nets
   * - full route
     - 0 markers; extracted -1.815 ns, TNS -689.9, hold -0.081 ns
   * - second round
     - setup repair to -0.388 ns before it stopped (RSZ-0074); 11 hold buffers, hold +0.050 ns; 167 buffers on nets
       over the margins; 948 nets unrouted and routed again, 0 markers
   * - diodes
     - three rounds, 149 to 6 to 1 antenna nets (``test_mode``, left)
   * - final
     - -0.681 ns, TNS -110.1, hold +0.038 ns

Sign-off of the top at a29c0dc:

.. list-table::
   :header-rows: 1

   * - check
     - sign-off at 4adfeed (one full route)
     - sign-off at a29c0dc (second round)
   * - setup, ``func``, slow
     - -1.323 ns, 368 endpoints, TNS -127.8
     - -0.517 ns, 83 endpoints, TNS -10.78
   * - recovery from ``rst_n``, test modes
     - -0.486 ns, 288 endpoints
     - met
   * - hold, fast
     - -0.022 ns, 6 endpoints
     - met, +0.046 ns
   * - slew, slow
     - 47 pins, worst 3.062 ns
     - 9 pins, worst 2.645 ns
   * - capacitance, slow
     - 7 pins, worst 473 fF
     - 1 pin, 354 fF
   * - memory pins, fast
     - 15 pins, 0.418 ns (bit mask)
     - 11 pins, 0.514 ns (BIST data in), 0.42 ns (bit mask)
   * - antenna
     - ``test_mode``, ratio 684.85
     - ``test_mode``, ratio 698.78

The worst setup path now runs through a delay cell that setup repair took as a fanout buffer once ``sg13g2_buf_1``
and ``sg13g2_buf_2`` were barred::

   8  289.2856    1.8160    1.5611   10.7553 ^ fanout34196/X (sg13g2_dlygate4sd2_1)

The memory pins over their limit are tied pins (``A_BIST_DIN``, ``A_BM``) whose tie cells serve up to 13 pins over
2.4 mm of wire. The violator pass flagged their nets but dropped the memories' pins as pins of kept cells before it
looked at the driver, so no tie was split. ``test_mode`` keeps its antenna miss through three rounds of diodes: its
port is on the south edge at x = 817.92 um, its port buffer ``input102`` at the foot of the band 1,077 um north of it,
and the diodes beside the buffer leave the Metal2 run up the channel between the southern partitions over the
limit. Commit b39f297 bars the delay
cells from setup repair as well and splits ties on the memories' pins; it has not been run yet.

The rest of that ``make signoff``: the top passed 26 checks, among them ``drc`` (30 minutes), ``lvs``, ``gatesim``,
``power`` (68.7 mW) and ``ir``; ``clocks`` failed only because the pending row for clock slew was still listed at that
commit (dropped since). Every project step passed except flat timing in ``func`` at the slow corner (-0.681 ns, 184
endpoints, TNS -38.7 ns): scan shift through all 20 chains (9,254 flip-flops), the reset check on RTL and on both
netlists, flat timing in ``capture`` and ``shift`` and at the fast corner (hold +0.038 ns), the physical figures (hold
buffers 2.04% of the cell area, 1,359 cells; register clock skew 1.111 ns at the slow corner), the shift IR by slot,
the IR budget (functional 1.174%, shift 1.071%, both on VSS) and the floorplan rules. ``make handoff`` on the same
build wrote its 30 views in 4 minutes.
