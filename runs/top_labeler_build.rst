Clean build of the top with the 128-label labeling unit
=======================================================

Both levels were built by make from an empty ``build/`` in a clean checkout of commit 6886012
(``make -j3 THREADS=12 signoff-built``; the partition's route and the top's clock stage were first run at
f95e408, whose clock stage stopped on a missing net and was fixed in 6886012, and make then took the unchanged
stages as they were). The partition came out with the same views as before its flow changes.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 50,152 cells of the top's own (``LANES`` = 2), 1,008 of the partition
   * - placement
     - die 1673.76 x 3293.70 um; ``func`` at the slow corner met on the placement estimate
   * - clock tree
     - partition clock pins at 2.743 to 2.952 ns against a target of 2.924 ns (28 delay buffers removed), 435 hold
       buffers; -0.744 ns on the flow constraints, every violator ``scan_en`` (free in the flow, constant in the
       sign-off modes)
   * - global routing
     - no overflow, 6.88 m of wire; -1.077 ns, TNS -58.6 on the flow constraints: 20 endpoints in the line buffer
       behind an ``sg13g2_o21ai_1`` that drives a clock gate's enable at 2.77 ns of slew after the second global
       route, and 0.67 ns of clock skew between its launch (behind a clock gate) and capture registers
   * - detailed routing
     - 0 markers in 34.5 minutes; one round of diodes, 375 to 11 antenna nets (3,634 s in all)
   * - repair stage
     - extracted: -0.928 ns, hold -0.129 ns, TNS -44.9; clock loads split with 8 buffers (46 on the build of
       04859c7); after setup repair -0.338 ns, worst endpoint ``u_histogram_2/scan_en``, 7 violators. Hold repair
       then stopped the stage::

          [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
          [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'reg_rdata\[8\]$_DFF_PN0_/Q'.

The register that drives ``reg_rdata[8]`` has the output's port buffer as its only load, and the stage kept every
port buffer from repair, so hold repair had no load to put a delay cell in front of. The stage now keeps the port
nets and only the input ports' buffers and diodes (``flow/eco.tcl``); the output buffers may take delay cells ahead of
them or be resized.

The changed stage was run on this build's routed database up to the end of its repairs, with the committed
script cut there (14 threads): hold repair inserted 335 buffers without a stop, the extracted wires gave 201 buffers
on 145 nets over the margins, and the repaired top read -0.336 ns (flow constraints, ``scan_en`` as before) and
+0.050 ns of hold.

Not run on this build: the repair stage's second route and diodes, fill, GDS, and every sign-off step.
