Partition clock pins and the tree builder's delay buffers
=========================================================

The top clocks each partition's pin ahead of its own registers by the partition's internal latency (1.38 ns at the
slow corner), so that the partition's registers and the top's see the clock together. On the build of commit
4101341 (make, ``THREADS=10``) the clock stage reported::

   Mean register clock latency 4.237 ns, partition clock pin target 2.857 ns
   u_histogram_0: removed 0, added 1 buffers over 186 um, clock pin at 3.940 ns
   Clock pin of u_histogram_0 arrives 1.083 ns after its target

and the same for the other three (0.81 to 1.08 ns late). The tree builder treats each partition pin as a sink and
balances it with the top's registers. With the larger labeling unit the top's tree is deeper (mean latency 4.24 ns,
3.3 ns before), and the builder put chains of delay buffers ahead of the partitions' region clock multiplexers:
11 after the root buffer towards regions 0 to 2 and 6 more towards regions 0 and 2 (``delaybuf_136_clk`` to
``delaybuf_152_clk``), 1.6 ns in all. The clock stage took out only the buffers between a region's clock gate and
the pin, so the pins stayed late. The partitions' registers then see the clock about 1.1 ns after the top's, which
costs setup on paths from the partitions and hold on paths into them (889 hold buffers at the clock stage).

Two changes were tried on the same scan database, with the committed clock stage otherwise:

.. list-table::
   :header-rows: 1

   * - change
     - partition clock pins (target 2.857 ns)
     - slack after the stage's repair (flow constraints)
   * - none (build of 4101341)
     - 3.669 to 3.942 ns
     - -1.019 ns, TNS -10.747, hold +0.050
   * - partition pins disconnected while the tree is built
     - 6.485 to 6.788 ns (the regions' branches were left without repeaters)
     - not used
   * - delay buffers whose loads are only partition region multiplexers removed (28)
     - 2.727 to 2.936 ns
     - -1.019 ns, TNS -10.747, hold +0.050

The third is in ``flow/cts.tcl`` from commit f95e408 (made safe against a missing net in 6886012, after the build
of f95e408 stopped on one). In the clean build of 6886012 it removed 28 delay buffers, the four pins arrived at
2.743, 2.946, 2.745 and 2.952 ns against a target of 2.924 ns, and the clock stage inserted 435 hold buffers instead
of 889. The stage's worst slack and TNS are those of ``scan_en`` into
the partitions and the record file, which the flow constraints leave free and the sign-off modes hold constant.

Register skew
-------------

On the global routes of the build of 4101341 the allocator's worst path launched at 4.821 ns (``beat_new0``, a
register behind a clock gate) and captured at 4.366 ns, so 0.455 ns of skew came off its setup. The register clock
arrivals of that build's clock stage, at the slow corner on the placement estimate with ``test_mode`` at 0, split
by whether a clock gate of the logic sits between the register and its region's gate:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mean (ns)
     - 10% / 90% (ns)
     - min / max (ns)
   * - behind a logic clock gate
     - 5,782
     - 5.009
     - 4.838 / 5.162
     - 4.705 / 5.468
   * - on the region's ungated branch
     - 2,172
     - 4.972
     - 4.940 / 4.997
     - 4.072 / 5.297

The two kinds are balanced in the mean (37 ps apart). The spread is within the gated branches, 0.32 ns between
the tenth and ninetieth percentile, where each clock gate's own subtree is built to its own depth. Reducing it needs
the gated subtrees balanced against each other, or useful skew on the few worst paths; neither was tried yet.
