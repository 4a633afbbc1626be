Layout of the mended RTL
========================

Both levels were built by make from an empty build folder on the RTL and constraints of 1c5c3f9 and the flow of
b7fb7ac (the partition at ``THREADS=4``, the top at ``THREADS=12``, with the bench and model work running beside
them), and then judged by ``make -j6 signoff`` in a checkout of bcbb8c3 on the same build. The changes against
the last layout (build of 660b359) are the accept flag and the record queue in the RTL, the partition's ``scan_en``
pin budget of 5.7 ns, ``scan_en`` timed in the repair stage, and diode rounds that route only the nets that they
change.

Partition
---------

The first run with the new ``scan_en`` budget stopped in the clock stage, where the diodes beside the gates on the
input ports are legalized within 20 by 8 um:

.. code-block:: text

   [INFO DPL-0035]  request_address\[8\]$_DFFE_PN0P_
   [ERROR DPL-0036] Detailed placement failed.
   Error: cts.tcl, 655 DPL-0036

The flop sits at x = 783 um, by the east edge of the core at 800 um, among the readout address flops that the
``rd_addr`` pins feed, where the rows end short of the edge. A bound of 40 by 16 um failed on the same flop. The stage
now legalizes without the bound when the bound fails (b7fb7ac), and the partition reached its views in about
10 minutes: setup +0.573 ns and hold +0.041 ns after the clock tree (flow constraints). Its placement changed with
the budget, so its chain definitions changed (``views/chains/disparity_histogram.chains``).

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result (flow constraints, slow corner setup, fast corner hold)
   * - synthesis
     - 83 s
     - 49,425 cells without buffers
   * - placement
     - 462 s
     - -0.483 ns
   * - clock tree
     - 471 s
     - -0.334 / +0.050 ns after its repairs (TNS -0.535 ns)
   * - global route
     - 552 s
     - -1.412 ns (TNS -257.707) before repair, -0.656 / +0.039 ns (TNS -3.169) after
   * - eco (first detailed route)
     - 2,962 s
     - 0 markers after 42:29 of routing, 5,128,524 um
   * - repair, first round
     - 
     - 488 antenna nets, 612 diodes; extracted -0.376 / -0.116 ns (TNS -2.121); 206 buffers on 96 nets over the
       margins, setup and hold repair, 37 hold buffers; +0.061 / +0.050 ns; 917 changed nets; route 49:08 to
       0 markers
   * - repair, last round
     - 
     - 67 antenna nets, 114 diodes; extracted -0.419 / +0.044 ns (TNS -1.612); 80 buffers on 50 nets; setup repair
       stopped at -0.035 ns on ``u_histogram_0/scan_en`` against its margin of 0.15 ns; 6 hold buffers; 247 changed
       nets; route 49:49 to 0 markers
   * - repair, diode rounds
     - 
     - 43 antenna nets (65 diodes), the 43 nets routed alone in 4 passes (5:31 of routing) to 0 markers; then 2 nets
       (6 diodes), 4 passes (4:29) to 0 markers; 0 antenna nets left
   * - repair stage in all
     - 8,490 s
     - 5,205,731 um of wire
   * - final
     - 208 s
     - -0.129 ns on ``u_labeler/read0_slot[2]`` into ``u_engine0/u_update_combine/first[57]`` (func), hold +0.014 ns;
       84% utilization of the core less macros by the flow's count
   * - GDS
     - 13 s
     - 

On the build of 660b359 (run C in ``top_repair_routes.rst``) the last round read -1.149 ns (TNS -60.037 ns) on the
first round's route and each full route added antenna nets (95, 58, 33, 25). Here the last round read -0.419 ns
(TNS -1.612 ns). The first round's repairs were smaller (the first route read -0.376 ns against -1.657 ns), so its
route had fewer nets to move. The diode rounds no longer route the whole level: the router kept every other wire and
the antenna nets fell from 43 to 2 to none in two rounds of about 10 minutes each, where a full route took 25 to
37 minutes and left 25 to 95 new antenna nets.

The last round's setup repair stopped at -0.035 ns on the ``scan_en`` path into partition 0 against its margin of
0.15 ns: the port's net is kept from repair (``keep_port_nets``), so the repair could only size the cells after the
port buffer. The final report no longer lists that path among its misses.

Sign-off
--------

``make -j6 signoff`` in a checkout of bcbb8c3 on this build:

.. code-block:: text

   FAIL  slack        56 of 57 items passed
           fail setup/func/slow_1p08V_125C: -0.011452 ns (at least 0), u_labeler/read0_slot[2]$_DFFE_PN0P_/Q to
           u_labeler/u_engine0/u_update_combine/first[57]$_DFFE_PN0P_/D; 1 of 16720 endpoints miss
   FAIL  clocks       12 of 15 items passed
           fail slew/func/typ_1p20V_25C: 205.48 ps (at most 150), u_labeler/u_records/record[470]$_DFFE_PN0P_/CLK;
           4 of 7966 pins over
   OPEN  mutants      0 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent, 2 set aside)
           fail control: 60 % (at least 70), 12 of 20 caught

``drc`` (3,819 s), ``lvs``, ``routing``, ``antenna``, ``electrical``, ``gatesim``, ``power`` (71.55 mW) and ``ir``
pass. ``levels`` fails because the partition's run failed on ``record`` alone (its setup slack moved from +0.829 to
+1.093 ns), and ``record`` on ``excepted_endpoints`` (31,930 against 31,874). ``signoff run --record --only`` wrote
both levels' moved figures into ``runs/signoff.csv`` afterwards.

The project's steps:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - scan shift, both levels
     - pass, 20 chains
   * - reset check, RTL and netlists
     - pass
   * - flat timing ``func`` slow
     - FAIL, -0.129 ns on the path of ``slack`` (1 endpoint)
   * - flat timing ``scan_en`` slow
     - FAIL, -0.126 and -0.115 ns from ``scan_en`` to the SCE pins of clock gate ``_1285_`` in partitions 1 and 0
   * - flat timing, the other six runs
     - pass; ``capture`` and ``shift`` slow +0.047 ns, hold +0.014 ns at the fast corner, ``scan_en`` hold +0.300 ns
   * - physical figures
     - pass; top hold buffers 0.73% (479 cells), register skew 0.687 ns slow and 0.251 ns fast
   * - shift IR by slot
     - pass; worst VDD 1.091% in the top's slot, at 143.91 mW in that slot with every chain filled
   * - IR budget
     - pass; functional 1.378% (VDD), shift 1.531% (VDD)
   * - floorplan rules
     - pass, 7 of 7 at each level

In the ``scan_en`` run at the slow corner the enable reaches partition 1's pin 1.09 ns after the top's port, within the
1.7 ns that the partition's budget leaves the top, and then takes 2.7 ns inside the partition through
``input23`` (``sg13g2_buf_1``, 0.671 ns), ``place1036`` and ``place1031`` (``sg13g2_buf_2``, 0.712 and 0.608 ns) and
``place1026`` (``sg13g2_buf_1``, 0.710 ns) to the gate's SCE, whose clock arrives 1.3 ns before the partition's own
mean. The partition's budget counts from that mean, so its own repair saw the path met. With every chain filled, the
top's shift slot draws 143.91 mW against 97.43 mW in the release build's run, and its worst drop reads 1.091% (VDD)
against 1.429% (VSS) there; why the drop fell while the power rose was not looked into.

Not run: an ECO for the ``func`` path and the four clock pins over the slew limit, ``make handoff``, and a ``--release``
run.
