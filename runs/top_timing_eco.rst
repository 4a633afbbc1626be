Timing ECO on the routed top
============================

The layout of 1c5c3f9 (``top_mended_build.rst``) missed sign-off's ``slack`` by 0.011 ns on one path, its
``clocks`` on four register clock pins, and flat timing of ``scan_en`` inside two partitions. The timing ECO stage
(``flow/timing_eco.tcl``, ``make timing_eco-obstacle_extractor``) mends them on the repair stage's routed database,
and the final stage now starts from it. The partition and the stages before it are unchanged, so the stage ran on the
same build as ``top_mended_build.rst``.

Causes
------

Clock slew. All four pins sit on one leaf net, ``clknet_1_1__leaf__40593__clone_2``. Its buffer (``sg13g2_buf_8``)
drives three registers within 100 um and ``u_records/record[470]`` 216 um away, on 0.22 pF of wire. The far pin read
283 ps of slew at the slow corner and 205 ps at the typical corner, and the near ones about 233 ps slow.

``scan_en`` into the partitions. On the partition's timing view the top met the ``scan_en`` pin of partition 1 by
+0.070 ns, where flat timing read -0.126 ns at a clock gate's test enable inside. The view counts the pin's setup
from the partition's clock pin, while that gate takes its clock about 0.2 ns earlier. The top reached the pin through
the port's input buffer and six more buffers in 1.13 ns.

.. code-block:: text

   u_histogram_1/scan_en (disparity_histogram)    9.344    9.274    0.070 (MET)
   u_histogram_0/scan_en (disparity_histogram)    9.160    9.085    0.075 (MET)

Setup. The repair stage's last round repaired to 0.15 ns on the kit's views, and its full route then left
``read0_slot[2]`` into engine 0's update combine at -0.129 ns (-0.011 ns at sign-off).

The stage
---------

The stage opens ``repair.odb`` and extracts its wires. Clock nets with a register pin over 0.18 ns of slew get a copy
of their leaf buffer, fed from the same net and placed at the centre of the loads that lie over 150 um from the
buffer. Each partition's ``scan_en`` pin gets a chain of ``sg13g2_buf_16`` repeaters from the port's input buffer, one
per 600 um along the way. The nets near their slew and capacitance limits are buffered, setup is repaired to 0.2 ns
and hold to 0.05 ns, and the level is routed again in detail on the kept global routes, followed by its diode rounds.

.. code-block:: text

   Clock net clknet_1_0__leaf__40574__clone_3: 3 of its loads moved to clock_split_eco_0
   Clock net clknet_1_1__leaf__40593__clone_2: 1 of its loads moved to clock_split_eco_1
   Scan enable of u_histogram_0: 3 repeaters over 1300 um
   Scan enable of u_histogram_1: 4 repeaters over 1801 um
   Scan enable of u_histogram_2: 1 repeaters over 176 um
   Scan enable of u_histogram_3: 2 repeaters over 677 um

Routing only the changed nets failed twice, as ``top_eco_incremental.rst`` found on an earlier build. With the other
wires read back from the database, the router stopped on ``DRT-1010`` at the partitions' pins and the east edge's
ports. With every net on a macro pin or a port (1,188) unrouted as well, it reached 604,509 violations within its
first pass and was stopped. The stage therefore routes the level from no wires on the kept global routes, as the
repair stage does.

Results
-------

The stage of 7f3f677 ran in 4,711 s at ``THREADS=12``, with a CI run and sign-off work beside it. Its route ended with
no marker (37,668 violations after the first pass, 0 after the ninth), and its diode rounds took the antenna nets
from 32 to 5 to 0.

.. list-table::
   :header-rows: 1

   * - figure (flow constraints, kit's Liberty)
     - repair stage
     - after the ECO's repairs
     - final stage
   * - setup, ``func`` paths, slow corner
     - -0.129 ns
     - +0.205 ns
     - **-0.279 ns** (``read0_slot[5]`` into ``first[30]``)
   * - reset recovery bound (5.0 ns)
     - met
     - met
     - **-0.031 ns** on 11 endpoints
   * - hold, fast corner
     - +0.014 ns
     - +0.050 ns
     - +0.042 ns

The full route undid the setup repair. On the worst path a ``sg13g2_nor2_1`` now drives 0.130 pF at 1.66 ns of slew
and a ``sg13g2_buf_1`` 0.151 pF, wires that the repaired placement estimate did not have.

.. code-block:: text

     7    0.130    1.664    1.378    7.517 ^ _48002_/Y (sg13g2_nor2_1)
     5    0.151    0.780    0.832   10.544 v place25331/X (sg13g2_buf_1)
                                    -0.279   slack (VIOLATED)

``make -j6 signoff`` at 4ab6c7e judged that layout (the bench of 4ab6c7e, with ``slot_folds``):

.. list-table::
   :header-rows: 1

   * - figure
     - layout of 1c5c3f9 (bcbb8c3)
     - after the ECO (4ab6c7e)
   * - sign-off setup, ``func`` slow
     - -0.011 ns, 1 endpoint
     - **-0.128 ns**, 1 endpoint
   * - sign-off recovery, ``capture`` and ``shift`` slow
     - met
     - **-0.004 ns**, 5 endpoints
   * - sign-off hold, fast
     - +0.032 ns
     - +0.061 ns
   * - clock pin slew, typical
     - 205 ps, 4 pins over 150
     - 107 ps, ``clocks`` passes
   * - flat ``func`` slow
     - -0.129 ns
     - **-0.279 ns**, 2 endpoints
   * - flat ``capture`` and ``shift`` slow
     - +0.047 ns
     - **-0.031 ns**, 22 endpoints
   * - flat ``scan_en`` slow
     - -0.126 ns, 2 endpoints
     - **-0.113 ns**, 24 endpoints
   * - flat hold, fast
     - +0.014 ns
     - +0.024 ns
   * - hold buffers, register skew slow
     - 0.73%, 0.687 ns
     - 0.75%, 0.693 ns
   * - IR budget, functional and shift (VDD)
     - 1.378%, 1.531%
     - 1.392%, 1.611%

The clock split mended the slew. The ``scan_en`` chains gained 0.02 ns at partition 0's pin: the port's input buffer
now drives six loads (0.137 pF against 0.041), which also slowed the top's own clock-gate enables, and most of the
path lies inside the partition (2.7 ns through ``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells from its pin), which only
a new partition can mend. The setup and recovery misses come from the full route.

Partition
---------

The partition is unchanged. In the ``make signoff`` run at 4ab6c7e it failed ``record`` alone, on the bench's new
figure ``bench_queue_list_cycles`` (3,961 clocks), which no earlier run had written. ``signoff run --record --only
bench`` wrote it, and a full ``signoff run`` at 8b2240b then passed: ``SIGNOFF PASS``, 32 checks, setup +1.093 ns and
hold +0.043 ns. The top's ``levels`` read the failed report of the ``make signoff`` run. ``signoff run --record --only
bench,exceptions`` on the top wrote the same bench figure and ``excepted_endpoints`` (31,942 against 31,874).

Second round
------------

Since 1aca39d the stage ends with a second round in the same session: it extracts the new wires, buffers the nets
near their limits, repairs setup to 0.1 ns and hold, and routes only the nets that it changes, on the router's own
wires of that session. The stage of 1aca39d ran from the same ``repair.odb`` at ``THREADS=8``, in about 2 h 07 min
with the sign-off run and CI beside it, in a folder of its own. The full route gave the same figures as before
(-0.267 ns). The second round buffered 21 nets, resized 17 cells, added 2 buffers and 5 hold buffers, and its route
of 111 changed nets needed no ``DRT-1010`` workaround: 1,278 violations after the first pass, 0 after the fifth. Two
diode rounds took the antenna nets from 28 to 6 to 0. Its final stage and flat timing on the flow's extraction read:

.. list-table::
   :header-rows: 1

   * - figure
     - stage of 7f3f677
     - stage of 1aca39d
   * - final report, setup (kit's Liberty)
     - -0.279 ns
     - +0.112 ns
   * - final report, hold, fast
     - +0.042 ns
     - +0.048 ns
   * - flat ``func`` slow
     - -0.279 ns
     - +0.112 ns
   * - flat ``capture`` slow (recovery from ``rst_n``)
     - -0.031 ns
     - +0.278 ns
   * - flat ``scan_en`` slow
     - -0.113 ns, 24 endpoints
     - -0.076 ns, 1 endpoint (inside partition 0)
   * - flat hold, fast (``func``)
     - +0.024 ns
     - +0.024 ns

Its database was put in the build folder under the key of 1aca39d's stage, so that ``make signoff`` started from
its final stage.

Sign-off of the second round
----------------------------

``make -j6 THREADS=8 signoff`` at 87b0ae5 reran the final stage (extraction, 4 minutes) and the GDS and judged that
layout. The partition passed (``SIGNOFF PASS``, 32 checks). The top passed 29 checks and failed ``slack`` only
because nothing failed under its pending row any more, and ``record`` on two moved figures, which ``signoff run
--record --only slack,exceptions`` then wrote (setup +0.287 ns, ``excepted_endpoints`` 31,936). ``mutants`` stays
open (22 of 30, 13 of 20 control).

.. list-table::
   :header-rows: 1

   * - figure
     - stage of 7f3f677, at 4ab6c7e
     - stage of 1aca39d, at 87b0ae5
   * - sign-off setup, every mode, slow
     - -0.128 ns (``func``), -0.004 ns (recovery)
     - +0.287 ns
   * - sign-off hold, fast
     - +0.061 ns
     - +0.071 ns
   * - flat ``func`` / ``capture`` / ``shift`` slow
     - -0.279 / -0.031 / -0.031 ns
     - +0.112 / +0.278 / +0.278 ns
   * - flat ``scan_en`` slow
     - -0.113 ns, 24 endpoints
     - -0.076 ns, 1 endpoint
   * - clock slew, typical
     - 107 ps
     - 108 ps
   * - register skew, slow / fast
     - 0.693 / 0.253 ns
     - 0.688 / 0.259 ns
   * - hold buffers
     - 0.75% (496 cells)
     - 0.76% (501 cells)
   * - power, functional / top shift slot
     - 71.56 / 144.03 mW
     - 71.56 / 144.07 mW
   * - IR budget, functional / shift (VDD)
     - 1.392% / 1.611%
     - 1.388% / 1.611%

``drc`` (3,738 s), ``lvs`` (1,390 s), ``routing``, ``antenna``, ``electrical``, ``gatesim``, ``clocks``, ``power``
and ``ir`` pass, as do scan shift through all 20 chains, the reset checks, the physical figures and the floorplan
rules. The one miss left in flat timing is the clock-gate test enable ``_1285_/SCE`` in partition 0, 2.7 ns of
``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells from the pin:

::

     6    0.137    0.092    0.310    8.503 ^ input85/X (sg13g2_buf_16)
     2    0.161    0.080    0.229    9.067 ^ scan_enable_u_histogram_0_2/X (sg13g2_buf_16)
     4    0.112    0.710    0.676    9.743 ^ u_histogram_0/input23/X (sg13g2_buf_1)
     7    0.110    0.697    0.710   11.772 ^ u_histogram_0/place1026/X (sg13g2_buf_1)
                                    -0.076   slack (VIOLATED)

The top counts the 4.0 ns budget from its own mean clock arrival (3.79 ns at the slow corner), about 0.6 ns after
the partition's mean register arrival in the top, and its port buffer and repeater chain take 1.28 ns to the
partition pin, so ``scan_en`` reaches the pin 5.9 ns after the partition's mean arrival. The partition's flow budget
was 5.7 ns, so its repair left that chain.

New top layout
--------------

The top is laid out again for the record queue mend of 5b5b160, on the signed-off partition
(``PARTITION_FROZEN=1``, ``THREADS=8``). Global routing read -1.318 ns of setup (TNS -14.426 ns, hold -0.015 ns) on
a merge table path of the labeler, against -0.656 ns in the build of 1c5c3f9. The eco stage took 75 minutes, 64 of them
in its detailed route, which ended at 0 markers.

The repair stage then ran on that ``eco.odb`` at 7c7b3a1 (flow content unchanged since 1085682) at ``THREADS=12``,
from 13:37 to 19:34 UTC (21,429 s), alone on the machine apart from the partition's ``signoff run`` and a
``signoff run --only mutants`` in its first 45 minutes and a CI run later.

.. list-table::
   :header-rows: 1

   * - figure (flow constraints, kit's Liberty, extracted wires)
     - build of 1c5c3f9
     - this layout
   * - first round: extracted, then repaired
     - -0.376 ns (TNS -2.121 ns), then +0.061 ns
     - -1.031 ns, hold -0.117 ns, then +0.011 ns, hold +0.050 ns
   * - first round's changes and full route
     - 917 changed nets, 49 min (``THREADS=8``)
     - 294 and then 35 buffers on nets over the margins, 25 hold buffers, 1,197 changed nets; 57 min
   * - last round, on the first round's route: extracted, then repaired
     - -0.419 ns (TNS -1.612 ns)
     - **-2.743 ns** (TNS -115.237 ns, hold -0.047 ns), then +0.143 ns, hold +0.050 ns
   * - last round's changes and full route
     - 247 changed nets, 50 min
     - 216 buffers on 143 nets, 14 hold buffers, 591 changed nets; 52 min
   * - antenna nets after each route, then diode rounds
     - 67, 43, then 2 and 0, each diode round's changed nets routed to 0 markers in about 5 minutes
     - 91, 79, then 39, 24 and 28: each diode round's route of its changed nets (79, 39, 24 nets) ended with
       markers (61, 84, 113), so each fell back to a full route of the level (57, 54 and 55 minutes of detailed routing)

The detailed routes of the diode rounds' changed nets took 11, 7 and 8 minutes. Their markers, read afterwards in ``reports/repair_antenna_*_drc.rpt``, were all shorts and spacing errors on Metal5 over the two memories (x 60 to 260 um, y 1,400 to 1,830 um), 59 of the 114 against the supply grid's via stacks to the memories' pins, and each full route from no wires that followed ended with the same markers as the route of the changed nets before it (61 and 61, 84 and 84, 113 and 114): the cause was in the global routes, not the detailed ones. The diode rounds' global routes had routed the changed nets, and 605, 228 and 246 nets in all, around the other nets' wires; some ran west over the memories on Metal5, down the column west of them and back east (``extracted_net_17933797``: pins within x 311 to 409 um, guides from x 43 um). On ``repair.odb`` 1,021 nets have guides more than 50 um beyond their pins (791 on ``repair_first.odb``, whose route had no marker), and 57 of the 59 signal nets named in the markers have Metal5 guides over the memories. The last round's full route undid most of the first round's repair, as on the build of 660b359 (run C of
``top_repair_routes.rst``, -1.149 ns), and more: the first round changed 1,197 nets, against 917 on the build of
1c5c3f9. The stage's last full route, after the third diode round, ended with 114 markers and 28 antenna nets; the
timing ECO stage routes the level again from no wires and has diode rounds of its own.

The timing ECO stage's runs on this layout follow; the final stage and ``make signoff`` have not run on it. The
partition's ``signoff run`` at 7c7b3a1, on its unchanged GDS, gave
``SIGNOFF PASS`` (32 checks, setup +1.093 ns, hold +0.043 ns).

Timing ECO stage on the new layout
----------------------------------

The timing ECO stage ran on that ``repair.odb`` at ``THREADS=12`` in the build folder of the runs above, through
``make -j6 THREADS=12 -o step-signoff-disparity_histogram signoff``, four times on 25 December 2026:

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - what happened
   * - 1, from 20:35 UTC
     - df25a0e (as before)
     - Read -3.604 ns of setup (TNS -256.123 ns, hold -0.286 ns) on the extracted wires of ``repair.odb``, on the
       update combine of engine 1 of the labeler (``first[17]``). Stopped after 6 minutes, once the repair
       stage's markers had been read (above): this stage keeps the global routes of the nets that it does not
       change, so its route would have been made on the same detoured guides.
   * - 2, from 20:43 UTC
     - 2c81619
     - Before the route of the level, took the wires of 780 nets whose guides reached more than 50 um beyond their
       pins and of 3,328 nets in the 75 um channel east of the memories, with Metal5 over the memories derated by
       0.3. The global route of those nets and the 923 changed ones ended with an overflow of 754, spread over the
       band from x 100 to 700 um. The detailed route stopped at once on DRT-0222: two leaf buffers
       (``clkbuf_1_1__f__40914__clone_3`` and ``clkbuf_1_1__f__40912__clone_3``) had all four of their
       registers beyond the clock split's reach of 150 um, so the copy took every load and each driver was left on
       a net of one pin, which the global router does not route (a probe on the same database confirmed it).
   * - 3, from 21:31 UTC
     - 2c81619 with the driver moved to its loads instead of copied (not committed)
     - Stopped in the legalization after the repair (DPL-0033): the moved drivers stood off the site grid, since
       the legalization holds every cell whose master is unchanged.
   * - 4, from 22:02 UTC
     - b0932a5
     - The copy replaces a driver that it takes every load from. Only nets whose guides both cross the memories on
       Metal5 and detour are taken: 83 of them, with 3,459 channel nets and 919 changed nets (repair before the
       route: setup +0.049 ns, hold +0.050 ns). Global route overflow 643; the detailed route, from 22:25, ended
       at 0 markers in about 50 minutes. On its extracted wires: **-3.717 ns** of setup, TNS -1,083.912 ns, hold
       -0.331 ns, again on the update combine of engine 1 (``first[42]``), and -0.809 ns on the ``rst_n`` max-delay bound into the record
       file. The second round repaired to -0.643 ns (hold +0.050 ns) and changed 1,107
       nets; the global route routed 1,106 of them, and the detailed route of the changed nets stopped on
       DRT-0222 at ``_82747_/L_LO``, a tie cell's output. The fallback route of the level from no wires was
       stopped at 23:32 UTC, since the stage was not converging.

So the take removes the Metal5 shorts (0 markers against 114 on the kept guides) but not the detours' delay: the
nets into the update combine come out of the channel's global route as long as they went in.

A probe, ``flow/probe_full_groute.tcl`` (``THREADS=7``, 23:33 UTC), then took every signal net's wires on
``repair.odb`` and routed the level globally from no guides in the same session setup. With the derate over the
memories: overflow 3, setup -2.320 ns, TNS -577.701 ns, hold -0.333 ns on the global routes' estimated wires, 1,202
nets with guides more than 50 um beyond their pins and 100 of them across the memories on Metal5. Without the
derate (``DERATE=0``): overflow 1, setup -1.902 ns, TNS -366.219 ns, hold -0.099 ns, 1,214 and 83 nets; worst on
the update combine of engine 1 (``first[36]``) and the merge table's ``candidate1_label[0]`` at -1.9 ns, and -0.755 ns
on the ``rst_n`` max-delay bound into the slot table. Even a global route of the whole level leaves these nets long:
the band east of the memories is short of tracks on this layout, and every global route made there after the
repair stage's last round, of a few hundred nets (diode rounds), of some 4,500 (run 4) or of all of them (probe), left
the labeler's paths 1.9 to 3.7 ns short, against the +0.143 ns that the last round had reached before its diode
rounds.

Not run on this layout: the final stage, GDS, ``make signoff`` and the flat timing; the README's table stays that of
the layout of 1c5c3f9. What the next layout needs is room in the band east of the memories before routing (placement
density there, or the memories' place in the band), so that global routes there need not detour; that starts again
from placement, more than one session of flow for the top with the repair stage as it runs now (its repair stage
alone took 6 hours).

A first placement probe for that room, ``flow/probe_band_place.tcl`` (``THREADS=7``, 23:45 UTC, at b0932a5), ran the
place stage on this layout's ``pins.odb`` with a partial placement blockage of 40% over the 75 um channel east of the
memories, then the scan, clock tree and global route stages in a folder of their own. The placer left the channel
empty (0 um2 of cells against 32,605 um2, 55%, in the layout above) and packed the next 90 um to 86% (65% above). The
first global route read -4.133 ns, TNS -861.383 ns, overflow 82 and 7.75 m of wire, against -1.390 ns, TNS
-149.266 ns, no overflow and 7.04 m at the same point of this layout; the probe was stopped in the global route
stage's repair. An emptied channel is worse, so the room has to come from a lower density over a wider part of the
band, or from the memories' place; neither was tried.

A second placement probe (same script, ``PROBE_WIDTH=0 PROBE_PLACE_DENSITY=0.60``, ``THREADS=7``, 00:25 UTC, at
5145d9d with the probe's options added) placed with a target density of 0.60 instead of 0.70 and no blockage, and ran
the scan, clock tree and global route stages to their end in a folder of their own:

.. list-table::
   :header-rows: 1

   * - figure
     - this layout (density 0.70)
     - probe (density 0.60)
   * - first global route: setup, TNS, hold
     - -1.390 ns, -149.266 ns, -0.116 ns
     - -1.069 ns, -66.200 ns, -0.920 ns
   * - end of the global route stage: setup, TNS, hold
     - -1.318 ns, -14.426 ns, -0.015 ns
     - -0.701 ns, -5.186 ns, **-0.485 ns**
   * - overflow, wire length
     - 0, 7.04 m
     - 0, 7.20 m
   * - nets with guides more than 50 um beyond their pins; with Metal5 guides over the memories
     - 738; 242
     - 516; 353

The lower density gains 0.6 ns of setup at the global route and takes 222 detours away, but sends 111 more nets over
the memories on Metal5, where the repair stage's markers were, and leaves hold at -0.485 ns, which was not traced.
Neither probe went on to the eco and repair stages.
