Top from global routing with the repair stage's last round
==========================================================

Three runs on the clean build of commit 6886012 (``runs/top_labeler_build.rst``), each in a copy of its build
folder, continued by make from the stage that changed. The stages before it are that build's own.

Run A: the repair stage at b39f297
----------------------------------

Only the repair stage and the stages after it ran again (``make -j3 THREADS=6 signoff-built`` at commit 0623db5,
whose repair stage is that of b39f297: delay cells barred from setup repair, ties split on the memories' pins). The
stage took 92 minutes. Sign-off of the checks that had failed (``signoff run ... --only antenna,slack,electrical,clocks``
at 0623db5):

.. list-table::
   :header-rows: 1

   * - check
     - sign-off at a29c0dc
     - run A
   * - setup, ``func``, slow
     - -0.517 ns, 83 endpoints
     - -0.304 ns, 20 endpoints, TNS -1.618 ns
   * - slew and capacitance, slow
     - 9 and 1 pins
     - none
   * - memory pins, fast
     - 11 pins, 0.514 ns
     - 7 bit-mask pins, 0.4275 ns
   * - antenna
     - ``test_mode``, 698.78
     - none
   * - clocks
     - passed but for a stale pending row
     - passed

Three findings from its log and reports:

* The second round's setup repair stopped after ten moves (-1.404 to -0.480 ns on flow constraints) on
  ``RSZ-0074``, a net that it tried to rebuild from the global routes. The stage had never loaded an estimate, so the
  resizer took the global routes as its estimate of every net it touched, and new nets in the first round had no
  wire at all (``EST-0027``).
* The worst setup path ran through an ``sg13g2_inv_1`` driving 266 fF (1.51 ns) and an ``sg13g2_buf_1`` driving
  171 fF (0.97 ns), which the stopped repair had not sized.
* The tie cells were not split: ``tie_1`` (``sg13g2_tiehi``) still held eight bit-mask pins of the record queue's
  memory 1 mm away. Their nets were under the memory's own pin limit when the violator pass read them, and over it
  only on the final wires. In a29c0dc's sign-off the slew miss of ``_48142_/B`` (2.645 ns) had the same cause: the
  second round's extraction showed its net at 194 fF on an ``sg13g2_xnor2_1``, setup repair swapped the pins of that
  net, its load then came from an estimate, and its new route detoured again to 203 fF.

Run B: from global routing at f368f16, repair stage at 93fff8c
--------------------------------------------------------------

Changes (commits f903b3d to 93fff8c):

* ``test_mode``'s port buffer is an ``sg13g2_buf_16`` (global routing stage). The band's rows begin 1,077 um above the
  test pins, so no buffer can stand at the pin; its gate of 1.4508 um2 against 0.3146 brings the pin wire's ratio to
  about 152 (limit 200).
* The repair stage loads placement estimates before it reads the extracted wires, so that a net that a repair
  creates or changes is judged on its estimated wire, and setup repair never rebuilds a net from the global routes.
* The second round buffers the nets over the margins before its setup repair as well as after it.
* After the diode rounds the stage extracts the final wires once more, buffers each net over the margins, and
  routes the changed nets incrementally, with diode rounds on them.

``make -j3 THREADS=8 signoff-built``: global routing and its repair 6.5 minutes (-0.896 ns, no overflow), detailed
routing 62 minutes to 0 markers, repair stage 93 minutes. The stage's log:

.. list-table::
   :header-rows: 1

   * - step
     - result (flow constraints, test controls free)
   * - first round
     - -1.055 ns extracted; -0.291 ns after setup repair (``scan_en``); 246 hold buffers; 198 buffers on 141 nets;
       no ``EST-0027``
   * - full route
     - 0 markers; extracted -1.190 ns, TNS -135.4, hold -0.145 ns
   * - second round
     - 185 buffers before setup repair (-0.606 ns), setup repair ran to its end without stopping, 24 hold buffers,
       -0.506 ns and hold +0.050 ns; 52 more buffers; 977 nets routed again
   * - diodes
     - two rounds, 154 to 2 to 0 antenna nets
   * - last round
     - extracted -0.374 ns, hold -0.083 ns; 71 buffers and ties on 69 nets; 140 nets routed again; one diode round,
       6 to 0
   * - final
     - -0.656 ns (a recovery path from ``test_mode``, free in the flow only), hold -0.086 ns

Sign-off of the failed checks (``--only antenna,slack,electrical,clocks`` at 93fff8c): antenna and electrical pass
(no slew, capacitance or memory pin over its limit at any corner; both checks fail only on their pending rows), and
clocks pass. Slack is left with setup -0.055 ns on one endpoint (``u_labeler/read1_slot[2]`` into engine 1's update
combine), hold -0.050 ns at the fast corner on 16 endpoints (``u_labeler/u_engine0/read_contribution[55]`` into the
update combine), and recovery from ``rst_n`` in ``capture`` and ``shift`` -0.047 ns on 31 endpoints against its
5.0 ns bound. The hold misses come from the last round: its buffers speed up the paths through the nets it buffers,
and it repairs no hold.

A last repair stage, tried and taken out
----------------------------------------

Commit c50b4b2 added a stage ``touchup`` after the repair stage: one more incremental round on the repair stage's
database, with setup and hold repaired on the extracted wires, run on run B's database with 12 threads
(``make -j3 THREADS=12 -o build/obstacle_extractor/eco.odb signoff-built``). Its repairs went through (flow setup
-0.461 ns with ``scan_en`` worst, hold +0.051 ns, 54 buffers on nets over the margins, 442 nets to route again),
but its detailed route stopped on 22 wires to off-grid pins of the partitions and ports, read back from the
database (``DRT-1010``), as the earlier attempts in ``runs/top_eco_incremental.rst`` had. Run again at 834d018, with
hold repaired after the buffers (69 and 54 buffers, 34 hold buffers) and the 1,146 nets on partition pins and
ports unrouted as well, its detailed route stood at 1,293,557 markers after its first pass and 1,286,161 after its
third, and was stopped. A round that reroutes changed nets must therefore run in the session that routed the
level, as the repair stage's rounds do. Commit bbbbe45 takes the stage out again and puts the repair stage and the
Makefile back to their content at 93fff8c, the content that made run B's database. The key file of the repair
stage had been rewritten while ``touchup`` was in the flow and back again, so make would have run the stage
again although its inputs held the same content; the database's date was set after the key's so that make keeps
it.

The next change is in the repair stage itself: its last round should repair hold after its buffers (the order
tried in 834d018), which needs the stage to run again (about 95 minutes).

Sign-off of run B
-----------------

``make -j6 THREADS=12 -o step-signoff-disparity_histogram signoff`` at commit bbbbe45 on run B's database (the
partition's sign-off taken from its passing run at 153d137). The top printed ``SIGNOFF FAIL`` with 27 checks passed,
among them ``drc`` (29 minutes), ``lvs``, ``routing``, ``gatesim`` (24 runs), ``clocks``, ``power`` (68.7 mW) and
``ir``. ``antenna`` and ``electrical`` failed only on their pending rows, which no longer matched a miss: run again
with those rows removed (``signoff run ... --only antenna,electrical``), both pass, with no slew, capacitance,
fanout or memory pin limit broken at any corner. Open:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - finding
   * - slack
     - setup in ``func`` at the slow corner -0.055 ns on 1 endpoint (``u_labeler/read1_slot[2]`` into engine 1's
       update combine); hold -0.050 ns at the fast corner on 16 endpoints (engine 0's ``read_contribution`` into its
       update combine), in every mode; recovery of ``rst_n`` in ``capture`` and ``shift`` -0.047 ns on 31 endpoints
       against its 5.0 ns bound
   * - mutants
     - 23 of 30 (bar 26), 14 of 20 (bar 14), as before
   * - record
     - no row for the top until a run passes

The project's own steps passed for scan shift through all 20 chains (9,254 flip-flops), the reset check on RTL and
both netlists, the physical figures (hold buffers 2.17% of the cell area, 1,453 cells; register clock skew 1.205 ns
at the slow corner, 0.509 ns at the fast), the shift IR by slot, the IR budget (functional 1.316% on VSS, shift
1.067% on VSS, of 2%) and the floorplan rules. Flat timing failed in all six runs on the same two classes: hold
inside the top (-0.086 ns at the slow corner, -0.078 ns at the fast, 14 to 17 endpoints), setup in ``func`` at the
slow corner on 1 endpoint (-0.195 ns), and recovery of ``rst_n`` into the partitions' registers in ``capture`` and
``shift`` at the slow corner (-0.100 ns, 179 endpoints). No path across the boundary misses.

Compared with the sign-off at a29c0dc, setup in ``func`` went from -0.517 ns on 83 endpoints to -0.055 ns on one,
the slew, capacitance and memory pin misses and the ``test_mode`` antenna closed, and hold and the recovery of
``rst_n`` in test, met there, now miss by up to 0.050 ns. Commits 7cdaf63 and 5983a46 repair setup and hold in
the repair stage's last round and repair hold after the buffers in both rounds (one procedure for both rounds); the
stage was started with them on run B's detailed route and had not ended when this record was written.

Run C: the last round with repairs
----------------------------------

The repair stage at 7cdaf63 (the commands of 5983a46) on run B's detailed route, in a copy of its build folder
(``make -j3 THREADS=8 signoff-built``, about 110 minutes for the stage): the last round buffered 74 nets on the
final wires, repaired setup, buffered 50 more and inserted 34 hold buffers, and routed 291 nets again to 0 markers
with no antenna net left. Sign-off of the checks that had failed (``signoff run ... --only antenna,slack,electrical``
at 7cdaf63, with the pending list of this commit): antenna and electrical pass, hold is met in every mode
(+0.056 ns), setup in ``func`` at the slow corner is -0.029 ns on the same endpoint as in run B, and the recovery of
``rst_n`` in ``capture`` and ``shift`` got worse, -0.210 ns on 203 endpoints (TNS -12.63 ns). The full sign-off of
run C and the cause of the recovery loss (the hold buffers of the last round on the reset tree, or its setup repair
working on flow-only paths of the free test controls) were not taken this session.
