Top clock tree: enable gates cloned near their registers
=========================================================

Attempts at the top's register skew that ``runs/clock_skew.rst`` explains, judged at the clock-tree stage and
at global routing. Release 1.0 (commit 2c8d90e) does not hold this change; its figures stand as
``doc/release.rst`` gives them.

What was changed
----------------

Commit ea45191, in the clock-tree stage (``flow/cts.tcl``, settings in ``flow/obstacle_extractor.tcl``):

- **Gate clones.** Synthesis gives one enable clock gate (``sg13g2_slgcp_1``) to each enable. The registers
  behind one gate lay over up to 0.5 x 1.1 mm of the band (64 registers of gate ``_83519_`` over 411 x 1,051 um),
  so the tree builder's H-tree below it was four levels deep, and on the routed build of 2c8d90e the latest
  register behind a gate came 1.487 ns after the gate's own clock pin. Before the tree is built, each gate's
  registers are now split by halving their bounding box along its longer side until a group spans at most
  250 um or has fewer than 16 registers, and each group gets its own gate, placed at its centre, on the same
  enable, test enable and clock. 161 gates became 507.
- **Branch balance.** The tree builder splits the region clock gate's output into a branch for the enable gates
  and macros and a branch for the registers behind no enable gate. That branch is now delayed, one
  ``sg13g2_buf_8`` at a time at its root, until its mean arrival passes the gated registers' mean less 0.03 ns
  on the placement estimate. Three buffers were added (3.894, 3.989, 4.083, 4.177 ns against 4.113 ns).

``scripts/tree_arrivals.tcl`` is a report, not a check. It stops with an error on a missing input (seen with a
database path that does not exist) and when a group of registers is empty (seen with ``TREE_GATE_CELL`` naming a
cell that the design does not use: no gated registers).

Trials at the clock-tree stage
------------------------------

Each trial ran ``flow/cts.tcl`` on the scan database of the fourth release run (build of 2c8d90e) in a folder of
its own, at 3 or 4 threads. t0 is that build's own stage again and gave the same slack as the release build
(-0.744 / -15.628 ns), so the stage repeats across thread counts. The figures come from
``scripts/tree_arrivals.tcl`` on each trial's ``cts.odb`` (placement estimate, func mode's constraints, one
corner loaded, no derates); the stage's own slack is on the flow constraints, whose worst paths are the
``scan_en`` paths that only the flow leaves free.

.. list-table:: Clock-tree stage, slow corner unless named
   :header-rows: 1

   * - trial
     - enable gates
     - register spread slow / fast (ns)
     - ungated / gated mean (ns)
     - latency below a gate, mean / max (ns)
     - func setup / hold fast (ns)
     - setup at the enables (ns)
     - flow WNS / TNS (ns), hold buffers
   * - t0: as at 2c8d90e
     - 161
     - 0.794 / 0.346
     - 4.573 / 4.746
     - 0.633 / 1.069
     - +0.766 / -0.018
     - +1.256
     - -0.744 / -15.628, 435
   * - t1: clones, 250 um, groups of 8 or more
     - 507
     - 0.659 / 0.291
     - 4.273 / 4.496
     - 0.479 / 0.674
     - +0.793 / +0.035
     - +1.088
     - -0.642 / -3.129, 628
   * - t2: clones, 400 um, groups of 16 or more
     - 313
     - 0.737 / not run
     - 4.377 / 4.557
     - 0.526 / 0.846
     - +0.739 / not run
     - +1.140
     - -0.776 / -47.878, not read
   * - t3: as t1 with ``-balance_levels``
     - 507
     - as t1
     - as t1
     - as t1
     - as t1
     - as t1
     - as t1 (stopped early)
   * - t4: as t1 with the branch balance (ea45191)
     - 507
     - 0.509 / 0.221
     - 4.574 / 4.496
     - 0.479 / 0.677
     - +0.747 / -0.011
     - +0.979
     - -0.718 / -3.819, 397

What the trials show:

- Clones at 250 um take the deepest gated subtrees from four H-tree levels to one or two: the worst latency below
  a gate falls from 1.069 to 0.674 ns, and the whole tree's mean latency by 0.26 ns, which the 5% derates of
  sign-off charge on the paths' uncommon parts.
- Larger groups (t2) keep more of the deep subtrees (0.846 ns below a gate) and give the flow's repair the
  worst start of the three (TNS -47.9 ns).
- This OpenROAD reports ``-balance_levels`` as obsolete (CTS-0132), and t3's log matched t1's line for line, so
  it was stopped.
- With the clones alone the ungated registers still came 0.22 ns before the gated mean. The branch balance (t4)
  brings them to 0.08 ns after it, and the spread over all registers falls to 0.509 ns at the slow corner and
  0.221 ns at the fast one, against 0.794 and 0.346 ns at 2c8d90e.
- The enables' own paths lose on the placement estimate (+1.256 to +0.979 ns), since each enable now drives up
  to 10 gates over the span of their registers. On the routed build of 2c8d90e those paths were the worst
  (+0.008 ns on the sign-off wires), because the deep subtrees below the gates grew by 0.42 ns from the estimate
  to the extracted wires; with shallow subtrees that growth should be smaller, which only a routed build shows.

Global routing
--------------

The clock-tree database of t4 (the stage of ea45191; the committed ``flow/cts.tcl`` is the one t4 ran) was
copied into a copy of the release run's build, and ``flow/groute.tcl`` was run on it by hand with make's command
line and ``THREADS=14`` (``make`` at ea45191 would have rebuilt the top from its floorplan, since the design's
settings file changed; the stages before the tree do not read the new settings). It took 14 minutes.

.. list-table:: Global routing, against the release run's global routing (build of 2c8d90e)
   :header-rows: 1

   * - figure
     - 2c8d90e
     - ea45191
   * - overflow, after the stage's second route
     - 0
     - 0
   * - wire length
     - 7,100,272 um
     - 7,169,896 um
   * - flow constraints: WNS / TNS / hold (ns)
     - -0.896 / -14.565 / -0.068
     - -2.249 / -354.989 / -0.019
   * - func, placement estimate (``scripts/tree_arrivals.tcl``): setup / hold, slow (ns)
     - +0.768 / +0.117
     - +0.749 / +0.181
   * - setup at the enable gates' enables, same (ns)
     - +1.272
     - +1.049
   * - register spread, same (ns)
     - 0.795
     - 0.509
   * - slew pins over the limit (stage report)
     - 80
     - 78

The stage's worst setup paths, all 40 that its report lists, run through one net: ``_11432_`` from the
``sg13g2_xor2_1`` ``_48140_`` to ``_48141_`` 166 um above it, which came out of the stage's second global route
at 257 fF and 3.3 ns of slew. The two cells stand where they stood in the release build; the other slew pins are
the record queue's test pins that the release build also had at this stage, which the repair stage handles. A
net over the slew limit is what the repair stage's buffering on extracted wires takes first, so the run went on
into that stage.

Repair stage
------------

``flow/eco.tcl`` was started on that global route by hand in the same way (``THREADS=14``, 17:43). Its first
detailed route and extraction (``eco_routed.odb`` and ``eco_first_*.spef``, written 72 minutes in, against 66 in
the release run) give the first figures of the new tree on extracted wires. Against the same point of the
release run (``scripts/tree_arrivals.tcl`` with the stage's own SPEF of each corner, func mode, no derates):

.. list-table:: First detailed route, extracted wires, before any repair on them
   :header-rows: 1

   * - figure
     - 2c8d90e
     - ea45191
   * - register spread, slow / fast
     - 0.941 / 0.370 ns
     - 0.650 / 0.247 ns
   * - registers between the 1st and 99th percentile, slow
     - 4.243 to 4.919 ns (0.676)
     - 3.920 to 4.434 ns (0.514)
   * - ungated / gated mean, slow
     - 4.298 / 4.599 ns
     - 4.222 / 4.170 ns
   * - latency below a gate, mean / max, slow
     - 0.692 / 1.390 ns
     - 0.503 / 0.818 ns
   * - func setup, slow (total)
     - -0.631 ns (-46.718)
     - -2.802 ns (-316.879)
   * - func hold, slow / fast
     - -0.133 / -0.120 ns
     - -0.432 / -0.189 ns

What this shows:

- The tree does on routed, extracted wires what it did on the estimate: the spread over all registers falls by
  31% at the slow corner (33% at the fast one), and the worst latency below an enable gate by 0.57 ns. The
  balance now errs the other way: on extracted wires the gated registers came 0.05 ns before the ungated ones,
  where in the release build they came 0.30 ns after.
- Setup before repair is worse, and not for the tree: the worst path (-2.802 ns, into the enable of gate
  ``_83469_``; the 25 worst endpoints of the report are all enable pins of gates) runs through net ``_28079_``
  from the ``sg13g2_nor4_1`` ``_67749_`` to a buffer 61 um across and 166 um up. The two cells stand where they
  stood in the release build, where the net was extracted at 86 fF; here its route came out at 211 fF, and the
  ``nor4_1`` drives it with 5.5 ns of slew (4.2 ns of delay). The same kind of detour hit net ``_11432_`` at
  global routing (above). Such a net is what the stage's first repair round buffers.
- Hold before repair is worse by 0.07 ns at the fast corner: the gated registers, most of the design, now come
  0.15 ns earlier there (1.720 against 1.900 ns mean), against the ungated ones and the partitions' pins.

The stage's first repair round on those wires (buffering of the nets over the slew and capacitance margins,
then setup and hold repair on the flow's constraints, as ``flow/eco.tcl`` gives them) ended, before its changed
nets were routed again, at a worst setup slack of +0.102 ns and hold of +0.050 ns, where the release run's same
round ended at +0.003 ns and +0.050 ns (``eco.log`` of each run, the round's last ``worst slack`` lines; these are
the flow's estimates, not sign-off's).

The round then unrouted 735 nets (447 cells new or moved; 894 and 508 in the release run) and routed them again
in detail. That route converged more slowly than the release run's: 34,888 markers after its first pass, then
9,715, 8,712, 2,742, 968 and 734 after the sixth, against 31,269 down to 158 in the release run at the same
pass, and its later passes took 11 to 17 minutes each (the release run's 1 to 8), partly because a CI run shared
four of the cores from 19:06 to 19:46. The run was stopped at the session's end during that route's seventh
pass, 2 h 53 min into the stage; the stage's later rounds, the final stage, sign-off and the project's own checks
did not run on this tree. Why that route converged more slowly (the 507 gates' enable and clock nets, or the
detours seen at global routing) was not looked into.

Build from an empty folder at 745c7fd
-------------------------------------

A clean checkout of 745c7fd with an empty ``build/``: ``make -j3 THREADS=4 abstract-disparity_histogram
gds-disparity_histogram synth-obstacle_extractor``, then ``make THREADS=12 gds-obstacle_extractor``. The partition
repeats its release build stage for stage (route 607 s, final +0.120 / +0.035 ns), and ``signoff run
signoff/disparity_histogram.toml`` on it gives ``SIGNOFF PASS`` (32 checks, ``record`` 17 of 17 within 2%). The top's
stages repeat the hand-run stages above to the last figure: placement -0.083 ns, clock tree -0.718 / +0.044 ns (TNS
-3.819), global routing -2.249 / -0.019 ns (TNS -354.989, 7,169,896 um), and in the repair stage the same first
route, the same first round (+0.102 / +0.050 ns, 735 nets routed again) and 34,888 markers after that route's first
pass. On an otherwise idle machine the stages took 355 s (placement), 32 s (scan), 402 s (clock tree) and 484 s
(global routing), and the repair stage's first route and extraction 38 minutes.

.. list-table:: Repair stage at 745c7fd, ``THREADS=12`` (``eco.log``)
   :header-rows: 1

   * - step
     - time
     - result
   * - first round's detailed route
     - 75 minutes
     - stopped at its limit of 20 passes with 9 shorts on Metal2 and Metal3, all within x 571 to 585 um,
       y 1,793 to 1,817 um
   * - antenna round 1
     - 60 minutes
     - 39 nets, 66 diodes; its route ended at the pass limit with 10 markers
   * - antenna round 2
     - about 20 minutes
     - 3 diodes; ended at the pass limit with 11 markers
   * - last round
     - about 5 minutes before its route
     - extracted -0.384 / +0.040 ns (TNS -6.338), against -0.855 / -0.042 ns (TNS -7.4) in the third release run;
       170 buffers on extracted wires; +0.163 / +0.051 ns before its route; 327 nets routed again
   * - last round's detailed route
     - stopped in its first pass
     - the run was stopped at 01:36 for the change below

The first round's database (``eco_first.odb``, after its route) was extracted in a session of its own with the
flow's ``extract_corners`` and read with ``scripts/tree_arrivals.tcl`` (func, no derates):

.. list-table:: After the first round's route, extracted wires
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - register spread
     - 0.657 ns
     - 0.251 ns
   * - ungated / gated mean
     - 4.588 / 4.551 ns
     - 1.903 / 1.876 ns
   * - latency below a gate, mean / max
     - 0.513 / 0.806 ns
     - 0.212 / 0.312 ns
   * - func setup (total) / hold
     - -0.388 ns (-6.244, at the enable gates) / +0.171 ns
     - +2.840 ns / +0.039 ns

The spread holds through the repairs (0.650 ns before them), against 1.050 ns at sign-off in the release build.

Piles of enable gates
~~~~~~~~~~~~~~~~~~~~~

Every route after the first one ran to its pass limit on the same shorts, which cost each of them about 40
minutes of passes that changed nothing. The spot holds three enable gates (``_83504__clone_5``,
``_83505__clone_5``, ``_83509__clone_5``) and seven ``sg13g2_buf_8`` buffers of their trees within 25 x 35 um,
among the record file's logic. Such piles are common: on the clock-tree database, 259 of the 507 gates have at
least two other gates within 15 um in x and in y, and up to 11 others. The groups of different enables share their
centres, since the registers of the record file interleave, and the tree builder moves each gate to the middle of
its sinks: gates that the clone step had put 20 um apart came out of ``clock_tree_synthesis`` at the very places of
the build above, to the database unit.

Gates held apart (t6)
~~~~~~~~~~~~~~~~~~~~~

Since commit 660b359 the clone step places each gate at the nearest point of a 20 um grid around its group's centre that lies at
least 20 um in x or y from every gate placed before it (``cts_gate_clone_spacing``), and the gates are held
``FIRM`` while ``clock_tree_synthesis`` runs, so that the tree builder keeps them there. A first trial with the
spacing alone (t5) came out of the tree builder with the gates in the build's places, which showed that the tree
builder moves them. t6 ran ``flow/cts.tcl`` and ``flow/groute.tcl`` of this change by hand with make's environment
and ``THREADS=12`` on the scan database of the build above:

.. list-table:: Clock tree and global routing, t4 (the build above) against t6
   :header-rows: 1

   * - figure
     - t4
     - t6
   * - gates with another gate within 15 um in x and y
     - 348 of 507 (up to 11 others)
     - 12 of 507 (one other)
   * - clock-tree stage, flow constraints: WNS / hold / TNS (ns)
     - -0.718 / +0.044 / -3.819
     - -0.609 / +0.048 / -2.115
   * - func on the placement estimate, slow: setup / hold (ns)
     - +0.747 / not read
     - +0.844 / +0.170
   * - func hold, fast (ns)
     - -0.011
     - -0.016
   * - setup at the enables, slow (ns)
     - +0.979
     - +1.020
   * - register spread, slow (ns); 1st to 99th percentile
     - 0.509
     - 0.827; 4.117 to 4.457 (0.340)
   * - latency below a gate, mean / max, slow (ns)
     - 0.479 / 0.677
     - 0.503 / 0.664
   * - global routing: wire length, WNS / TNS (ns)
     - 7,169,896 um, -2.249 / -354.989
     - 7,169,558 um, -1.818 / -77.973

The spread over all registers grew because of five registers: ``slot[0]`` to ``slot[4]`` behind region 4's clock
gate, on a branch of their own, arrive at 4.86 ns against 4.46 ns for the 99th percentile. Read on t6's
``cts.odb`` (placement estimate, slow corner): they are the slot ring's registers (``u_slot_ring``, which runs on
the ungated clock), the only registers that take region 4's clock multiplexer output ahead of its region gate. The
tree builder gave their branch (``g_region[4].u_clock_gate/clk_regs``) 26 of its own delay buffers
(``delaybuf_163`` to ``delaybuf_188``, 1.81 to 4.54 ns), which overshoot the other registers by about 0.4 ns; the
project's branch balance did not add to them. In ``func`` no data path starts or ends at these registers (the only
checks are the recovery and removal of their resets, +5.61 and +1.51 ns); their outputs open the region gates in
``shift`` alone. Their paths in ``shift`` were not read (the probe script loaded ``shift.sdc`` on top of
``func.sdc`` and stopped). The worst setup path at global routing again runs into
the enable of gate ``_83469_``, now through the output of the ``sg13g2_nand4_1`` ``_68131_`` (197 fF, 3.5 ns of slew), which the
repair stage buffers on its extracted wires.

Not run
-------

The final stage, sign-off and the project's own checks have not run with the gates held apart, so no sign-off
figure of the new tree exists. Its detailed routes and repair stage are in ``runs/top_repair_routes.rst``: the
first route ended with no marker, without the shorts of the build above. ``flow/cts.tcl`` and ``flow/obstacle_extractor.tcl`` are inputs of the top's stages, so ``make`` at
660b359 rebuilds the top from its floorplan.
