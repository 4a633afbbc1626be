Register clock skew at the top
==============================

Where the top's register skew comes from, read on the build of the fourth release run (clean checkout of commit
2c8d90e, ``runs/release_build.rst``). Nothing in the flow was changed for it; the attempts that followed are in
``runs/top_gate_clones.rst``.

Figures
-------

``make -j6 signoff`` of that build wrote the physical report (``scripts/physical_report.tcl``, sign-off's
extracted wires). Its clock figures for the top's own 7,955 registers on ``clk``:

.. list-table::
   :header-rows: 1

   * - corner
     - register latency min / mean / max
     - spread (the report's register skew)
   * - slow
     - 3.982 / 4.416 / 5.032 ns
     - 1.050 ns
   * - fast
     - 1.680 / 1.843 / 2.114 ns
     - 0.434 ns

The spread is the difference between the latest and the earliest register, not the skew of a launch and capture
pair. Between the 1st and the 99th percentile the slow corner's arrivals lie from 4.115 to 4.823 ns (0.708 ns).

What lies on the clock paths
----------------------------

``scripts/clock_paths.py`` traces every register's clock pin back to the ``clk`` port through the tree, the clock
gates and the stagger multiplexers, and groups the registers by the cells on the way (the builder's delay buffers
``delaybuf_*``, the wire repeaters ``wire*`` that ``repair_clock_nets`` adds in the clock-tree stage, and the tree
buffers ``clkbuf_*``). The command, on that build::

    python3 scripts/clock_paths.py --netlist build/obstacle_extractor/final.v \
      --arrivals build/reports/physical_obstacle_extractor.tsv --clock clk --corner slow

Summed over its output (26 groups):

.. list-table:: Top registers on ``clk`` at the slow corner, by clock gates on the path
   :header-rows: 1

   * - clock gates on the path
     - registers
     - arrival min / mean / max
     - cells on the path
   * - the region gate only (ungated registers)
     - 2,168
     - 3.982 / 4.159 / 4.233 ns
     - 8 delay buffers, 7 wire repeaters, 11 or 12 tree buffers
   * - the region gate and one enable gate (``sg13g2_slgcp_1``, 161 of them)
     - 5,782
     - 4.119 / 4.512 / 5.032 ns
     - 0 to 8 delay buffers, 8 to 10 wire repeaters, 12 to 14 tree buffers
   * - no gate (``slot[0]`` to ``slot[4]``, the stagger's slot register, which drives the region gates' enables)
     - 5
     - 4.598 / 4.599 / 4.601 ns
     - 29 delay buffers

What the groups show:

- Every path shares the port's trunk: seven wire repeaters from the ``clk`` pin to the tree's root (0.91 ns at the
  slow corner, on the clock of the worst recovery path in the ``func`` report of sign-off's record run on this
  build), then the stagger multiplexer of region 4 and that region's clock gate (``sg13g2_lgcp_1``). That adds
  latency but no skew; with 5% derates on about 4.4 ns of latency it costs up to about 0.2 ns of setup, of which
  reconvergence pessimism gives back the shared part.
- The tree builder put eight delay buffers (about 0.11 ns each) after the region gate on the branch of the ungated
  registers, to bring them to the gated ones. They still come 0.35 ns earlier on average (4.159 against 4.512 ns).
- The gated registers themselves spread from 4.119 to 5.032 ns: the sub-trees under the 161 enable gates are 12 to
  14 tree buffers deep, depending on their fan-out, and one to three extra wire repeaters sit on the longer gated
  nets. The latest registers (4.8 to 5.0 ns) are record flip-flops of the labeling unit (``u_labeler/u_records``)
  behind enable gates fed over two extra repeaters.

What it costs
-------------

The setup paths with the least slack in the fourth run's flat timing (``func``, slow corner, same build; times as
the report gives them, with the 5% derates) start at gated registers:

.. list-table::
   :header-rows: 1

   * - slack
     - path
     - launch clock at the start point
     - capture clock at the end point, less one period
   * - +0.008 ns
     - ``u_labeler/u_engine0/update_slot[0]`` to the enable pin of clock gate ``_83511_``
     - 4.911 ns
     - 3.310 ns
   * - +0.038 ns
     - ``u_labeler/issue1_label[1]`` to ``u_labeler/stage1_slot[0]``
     - 4.979 ns
     - 4.226 ns
   * - +0.094 ns
     - ``u_labeler/read1_slot[2]`` to ``u_labeler/u_engine1/u_update_combine/first[25]``
     - 5.071 ns
     - 4.585 ns

A clock gate's enable is timed against the gate's own clock pin, ahead of its sub-tree, so a path into an enable
gate loses that sub-tree's latency (1.6 ns on the worst path). The register-to-register paths lose 0.5 to 0.75 ns
between a late launch and an earlier capture.

Left open
---------

The skew is not reduced on any routed build. What the figures pointed to:

- clone the enable gates near their registers, so that each gated sub-tree is shallow and the gate's clock pin
  arrives late (this also gives back most of the enable paths' loss);
- balance the ungated branch to the gated branches' mean, not their low end;
- keep ``repair_clock_nets`` repeaters off the gated sub-trees by shorter leaf nets (the cluster diameter) instead of
  repeating long ones, and start the tree nearer the ``clk`` pin to shorten the trunk.

The first two are in the clock-tree stage since commit ea45191, judged at that stage and at global routing in
``runs/top_gate_clones.rst``; the third was not tried. No routed build or sign-off of that tree exists yet.

``scripts/clock_paths.py`` is a report, not a check. It stops with ``CLOCK PATHS FAIL`` when a register of the
arrivals is missing from the netlist (seen with the partition's arrivals against the top's netlist), when no
arrival of the clock is found (seen with ``--clock nonexistent``), or when a clock path cannot be followed to an
input port.
