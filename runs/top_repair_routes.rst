Top repair stage: routes after each repair round
================================================

The top's repair stage repairs on extracted detailed wires in rounds, and each round's changes must be routed
again. This record holds three ways of doing that, tried on one build of the top with the enable gates held apart
(commit 660b359), and the change that came of them (commits a49976e and c5aee91). Release
1.0 (commit 2c8d90e) does not hold it; its figures stand as ``doc/release.rst`` gives them.

The build
---------

``make THREADS=12 gds-obstacle_extractor`` at 660b359, in the build folder of the build of 745c7fd
(``runs/top_gate_clones.rst``). The partition's clock-tree stage ran again, since ``flow/cts.tcl`` changed, and
wrote the same database, so the partition's later stages did not run. The top ran from synthesis (50,152 cells,
as before) through global routing, and repeated trial t6 to the last figure: clock tree -0.609 / +0.048 ns (TNS
-2.115), global routing -1.818 / -0.017 ns (TNS -77.973). Times on an otherwise idle machine: clock tree 309 s,
global routing 440 s.

The first detailed route (the same in all three runs below, since they start from it): 8 passes and 31 minutes
from 39,565 markers after the first pass to none, 5,624,660 um of wire. It has no marker at the spot where every
route of the build of 745c7fd ended on shorts. Its check finds 395 nets over the antenna rule, which get 560 diodes.

Run A: incremental routes (660b359)
-----------------------------------

The repair stage as it stood, in the session of the first route (``eco.log``). The first round's extraction read
-1.572 / -0.295 ns (TNS -31.336). 115 nets lay over the margins on extracted wires (245 buffers); setup and hold
repair then took the round to +0.060 / +0.050 ns on the extracted wires and estimates. 697 changed nets lost their
wires (420 cells new or moved), and the detailed router routed them incrementally:

.. list-table:: Run A, first round's route
   :header-rows: 1

   * - pass
     - markers after it
     - time (min:s)
   * - 0
     - 32,239
     - 8:15
   * - 1
     - 8,952
     - 4:05
   * - 2
     - 7,707
     - 3:44
   * - 3
     - 1,986
     - 6:35
   * - 4 to 7
     - 802, 324, 189, 96
     - 6:50 in all
   * - 8 (``guides tiles``)
     - 94
     - 17:50, on one thread (cpu time equal to elapsed time)

The run was stopped in pass 9, 42 minutes into the route. The first three passes cost as much as those of a route
from no wires, and the cleanup passes then spent 17 minutes each on two of 96 markers (Metal2 to Metal5: 72
shorts, 22 spacing). In the build of 745c7fd every such route had run to the limit of 20 passes.

Run B: the whole level routed again (a49976e)
---------------------------------------------

Since a49976e, ``flow/eco.tcl`` ends with the first detailed route (``eco.odb``), and a new stage,
``flow/repair.tcl``, repairs on it in a session of its own. Run B routed the whole level again after each round,
globally and in detail, from no wires. The stage started from run A's first route: ``eco_routed.odb`` of run A
was copied to ``eco.odb``, since the new ``flow/eco.tcl`` runs the same commands up to that database, and
``eco.key`` was written for the new script.

In the new session the first round's extraction read -1.657 / -0.028 ns (TNS -41.227), not run A's figures from
the same wires; the difference was not traced. The round buffered 142 nets (288 buffers) and repaired to
+0.042 / +0.050 ns. Its route from no wires took 29 minutes (global routing of 66,857 nets, then 7 passes from
39,003 markers to none). The last round's extraction of that route then read **-1.253 / -0.229 ns, TNS
-217.862 ns**: the new global routes had moved the wires of nets that the round had not touched. The run was
stopped in the last round's route, since its wires would again be new to the repairs made before it.

Run C: changed nets routed globally, the level in detail (c5aee91)
------------------------------------------------------------------

``route_level`` in ``flow/repair.tcl`` now takes the wires of the changed nets only (their pins changed, or a cell
on them is new, moved or resized), routes those nets globally, and keeps the global routes of all other nets. Every
signal net then loses its wires, and the level is routed in detail on those global routes. A probe on
``eco.odb`` showed what the global router keeps: with the wires of 13 nets taken, a global route changed the
guides of those nets alone (7 of them in count), and all 66,419 nets kept guides.

The first round is run B's (-1.657 / -0.028 ns extracted, +0.042 / +0.050 ns repaired). 1,146 nets lost their
wires (1,013 cells new or moved, the diodes among them); the global router routed those 1,146 (782,100 um).

.. list-table:: Run C, ``THREADS=12`` (``repair.log``)
   :header-rows: 1

   * - step
     - time
     - result
   * - first round's detailed route
     - 38:51
     - 12 passes, 41,525 markers after the first, none after the last
   * - last round: diodes, extraction
     - about 2 minutes
     - 95 nets over the antenna rule (run B: 174), 146 diodes; extracted **-1.149 / -0.135 ns, TNS -60.037 ns**
   * - last round: repairs
     - about 4 minutes
     - 117 nets buffered on their extracted wires (194 buffers), 6 hold buffers; +0.140 / +0.050 ns before the route
   * - last round's global route
     - 1:36
     - 530 changed nets lost their wires (400 cells new or moved); 1,642 nets routed globally, 864,367 um, overflow 89
   * - last round's detailed route
     - 36:12
     - 16 passes, 43,884 markers after the first, none after the last
   * - antenna round 1
     - 36:40 (route)
     - 58 nets over the antenna rule, 97 diodes; 426 nets routed globally; no marker after the route
   * - antenna round 2
     - 24:56 (route)
     - 33 nets over the antenna rule on antenna round 1's route, 43 cells new or moved; 244 nets routed globally;
       no marker after the route, and 25 nets over the antenna rule on it
   * - antenna round 3
     - route running when this record was written
     - diodes for those 25 nets

TNS after the first round's route fell from run B's -217.862 ns to -60.037 ns, but the worst path still lost
1.19 ns to the route. Two reasons were read:

- The global router does not see the nets that keep their wires: in the last round it reported 10.28% usage of the
  level's resources, against a full level's, so the changed nets' guides cross crowded areas unseen.
- The detailed route from no wires does not repeat the wires of nets it had routed before on the same guides. From
  the first round's extraction (``repair_first_slow.spef``, the first route) to the last round's
  (``repair_final_slow.spef``, the first round's route), 64,674 nets kept the same pins; of those, 15,555 changed
  their extracted capacitance by more than 1 fF, 314 by more than 20 fF and 58 by more than 50 fF (up to 418 fF,
  ``_22327_``). Some of them touch a cell that the round moved; the count of those was not read. The incremental
  route of the third release run changed 4,128 nets by more than 1 fF (up to 70 fF).

Global routes across sessions
-----------------------------

Two probes on ``eco.odb`` in sessions of their own (2 threads):

- With every wire taken, a global route of the whole level with the stage's settings gave other guides than the
  eco stage's global route on the same placement for 30,602 of 66,419 nets. A global route in a later session is
  therefore no repeat of the one that the detailed wires followed, which is what run B met.
- ``write_global_route_segments`` and ``read_global_route_segments`` carry the global router's own routes into a
  later session: read back, they left all 66,421 database guides as they were, and ``global_route
  -start_incremental`` / ``-end_incremental`` around six moved cells then ran on them. (In the probe the segments
  came from the probe's own global route, so the guides written at the end were those, not the eco stage's.)

So the eco stage can write its global router's segments, and the repair stage can read them, repair inside
``-start_incremental`` / ``-end_incremental`` as the stage did before a49976e, and route in detail from no wires on
those global routes; the changed nets would then be routed globally with the whole level's usage in view. That is
not built yet.

Not run
-------

The final stage, fill, GDS, sign-off, flat timing and the project's other checks have not run on any of these
repair stages, so no sign-off figure exists for the held-apart gates or for the new repair stage; the release
run's figures stand. Run C's database after its last route was never written (the stage writes only
``repair_first.odb`` and, at its end, ``repair.odb``), so its timing after that route was not read. Antenna round 3's route was still running when this record was written and the run
was stopped with the session. Each route from no wires left new nets over the antenna rule (395 on the first
route, then 95, 58, 33 and 25), so the stage's limit of three diode rounds may not reach none.

Run B and run C did not start from a ``make`` run of ``flow/eco.tcl`` at a49976e: they started from run A's
``eco_routed.odb``, as said above. A build from an empty folder runs the eco stage itself.
