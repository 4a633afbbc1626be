Partition back end: scan, clock tree, routing and GDS
=====================================================

This record covers the first run of ``disparity_histogram`` from its placed
database to GDS at 8.695 ns with ``THREADS`` = 4, and ``signoff run`` on the
result. The channels overflowed in global routing and the clock tree clocked
the banks late, and both were mended, the first by a change of floorplan that
gives the partition a new outline. Antennas and the test-mode reset's bound
are still open, so the partition is not signed off.

Scan
----

``make scan-disparity_histogram`` stitches the 326 flip-flops into four chains
by height (slices counted from the pin edge, each ordered as a loop from its
``scan_in`` pin back to its ``scan_out`` pin) and writes
``build/disparity_histogram/chains.txt``. The reset synchronizer's second
stage follows its first stage, so no chain ends on the first stage.

.. code-block:: text

   Found 326 scan flip-flops
   Reset synchronizer on chain 0 at positions 66 and 67
   Chain lengths 82 82 81 81, spread 1.2%
   PASS        scan: 4 chains traced (region 0: [82, 82, 81, 81]), within 5.0% in each region

Global routing and the floorplan
--------------------------------

On the placed database of the trial netlist, global routing overflowed with
the adjustments that the kit's notes give for large blocks:

.. code-block:: text

   Metal2           18408         11090           60.25%             1 /  2 / 1011
   Metal3           29085         20808           71.54%             5 /  1 / 929
   Metal4           43077         21460           49.82%             1 /  5 / 2105
   Metal5           62974         22152           35.18%             4 /  1 / 2802
   Total           153544         75510           49.18%            11 /  9 / 6847

Of the 6,847, 6,466 sat on routing cells over the banks whose capacity is
zero. The banks block Metal1 to Metal3 and cover Metal4 except 32 gaps of
4.9 um between their supply pins. The channels were short of horizontal
tracks for the buses, so the router took nets across the banks instead. Each
channel's clearance to its banks was raised from 12 to 24 um, which adds
Metal3 and Metal5 tracks along every channel. The logic column was also
packed to over 90% in places while the channels stayed half empty, because
only the read registers belong beside the banks. The channels now have three
rows instead of four, which widens the logic column from 26 to 32 um.

.. list-table::
   :header-rows: 1

   * - floorplan
     - adjustment (Metal2, Metal3 to Metal5)
     - overflow at placement
   * - clearance 12 um, 4 rows
     - 0.65, 0.5, 0.15, 0.15
     - 6,847
   * - clearance 12 um, 4 rows
     - 0.3 on every layer
     - 6,029
   * - clearance 12 um, 4 rows
     - 0.3 on Metal2 only
     - 876
   * - clearance 24 um, 4 rows
     - 0.65, 0.5, 0.15, 0.15
     - 2,571
   * - clearance 24 um, 4 rows
     - 0.3 on Metal2 only
     - 0
   * - clearance 24 um, 3 rows (this run)
     - 0.3 on Metal2 only
     - 0, and 0 after the clock tree

The die grows from 797.36 x 1011.26 um to 802.16 x 1052.84 um (4.7%), and
the starting utilization stays at 55.5% of the rows. The upper layers keep
no tracks back from the global router, since the channels need all of them.

Clock tree
----------

Three faults stopped or spoiled the first trees. ``test_clk`` is defined on
the same port as ``clk`` in the flow constraints, which stops the tree
builder (``CTS-0114``), so the tree is built with ``clk`` alone and the
constraints are read after it. The placement had put channel buffers on the
clock nets, and the builder skipped every net that carried one
(``CTS-0105``), which left 2.9 ns of skew, so placement now leaves clock nets
alone. Last, the builder balanced the banks' clock pins against the gated
subtrees with chains of six or seven delay buffers and overshot: the banks'
pins took the clock at 2.14 ns at the slow corner, against 1.51 to 1.83 ns at
the flip-flops. That broke hold at every bank input.

.. code-block:: text

   u_bank_2\/u_macro/A_CLK <- clkbuf_leaf_1_clk <- delaybuf_6_clk <- ... <- delaybuf_1_clk <- clkbuf_1_1_0_clk <- delaybuf_26_clk ...
   [INFO RSZ-0046] Found 119 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 102 hold buffers.

The 102 hold buffers were legalized up to 559 um from their places, which
cost 0.58 ns of setup and brought back 469 overflow in global routing. The
clock stage now removes the clock buffers that drive nothing but bank clock
pins, so the banks take the clock at 0.98 to 1.17 ns, ahead of the
flip-flops. The read paths gain by it and the write paths are repaired.

.. list-table::
   :header-rows: 1

   * - clock stage
     - hold before repair (ns)
     - hold buffers
     - setup after repair (ns)
     - hold after repair (ns)
   * - banks on delay chains (clearance 24 um, 4 rows)
     - -0.325
     - 102
     - -0.475
     - +0.051
   * - bank branches removed (this run)
     - -0.029
     - 36
     - +0.421
     - +0.051

Antennas
--------

Diodes put in on the global routes (``repair_antennas`` after
``global_route``) crowded the logic column's end at the pins, where the
legalizer failed on the input registers:

.. code-block:: text

   [INFO GRT-0012] Found 85 antenna violations.
   [INFO DPL-0035]  request_address\[3\]$_DFFE_PN0P_
   [ERROR DPL-0036] Detailed placement failed.

Put in after detailed routing, the same repair legalized 93 diodes and
cleared all 83 nets on the global routes, but the second detailed route then
started from 5,979 markers (mostly Metal2 shorts at the diodes) and still had
209 after nine passes and 25 minutes, when it was stopped. The first detailed
route had reached zero in five passes and under five minutes. The flow
therefore only checks antennas after detailed routing for now.

Sign-off
--------

``signoff run signoff/disparity_histogram.toml`` ran twice on
``build/disparity_histogram``. The first run, on the first routed database,
passed 25 checks and failed antennas (88 nets), crossings, electrical and the
record row:

.. code-block:: text

   FAIL  electrical   fail slew/func/slow_1p08V_125C: 16 pins over; worst u_bank_2/u_macro/B_DIN[2] 0.758 ns (at most 0.5952)
                      fail capacitance/func/slow_1p08V_125C: 15 pins over; worst rd_data[66]$_DFFE_PN0P_/Q 324 fF (at most 300), u_bank_2/u_macro/A_DOUT[12] 82.22 fF (at most 64)
   FAIL  crossings    fail unlisted/capture: 326 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_update.previous_word[9] (test_clk)

The crossings entry for ``rst_n`` in ``capture`` and ``shift`` has since been
added to the sign-off configuration. For the electrical misses, the clock
stage now repairs slew and capacitance with margins of 30% and 40% before
timing repair. The second run was on that database:

.. code-block:: text

   FAIL  antenna      fail nets: 82 nets break an antenna rule: _0609_ on Metal4 at channel_buffer_01046/A (ratio 321.02, at most 200.00), net35 on Metal4 at output35/A (ratio 837.16, at most 200.00) ...
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 3 pins over; worst _1216_/B 2.709 ns (at most 2.507)
   FAIL  slack        fail recovery/capture/slow_1p08V_125C: -0.013992 ns (at least 0), rst_n to request_address[6]$_DFFE_PN0P_/RESET_B; 8 of 326 endpoints miss, by 0.09193 ns in all
   SIGNOFF FAIL disparity_histogram (not signed off): 25 passed; failed: antenna, slack, electrical, record

DRC, LVS, routing, crossings, equivalence, the bench on RTL and netlists,
gate-level simulation, mutants, power and IR passed. The slew miss is net
``_0585_``, whose ``sg13g2_nor3_1`` driver was moved 450 um from its loads
when the hold buffers were legalized, so the clock stage now repairs slew once
more after that legalization. A third run, on that flow built in a separate
folder (``BUILD=build/backend/cycle2``), passed ``electrical`` (28 of 28) and
left antennas (87 nets) and the recovery miss, with 26 checks passed:

.. code-block:: text

   fail recovery/capture/slow_1p08V_125C: -0.15772 ns (at least 0), rst_n to request_address[6]$_DFFE_PN0P_/RESET_B; 8 of 326 endpoints miss, by 1.239 ns in all
     3  124.8663    0.7891    0.6854    0.7717 ^ input22/X (sg13g2_buf_1)
     7   87.4457    0.5571    0.6069    2.1181 ^ place856/X (sg13g2_buf_1)
     8  109.1621    0.6932    0.7630    2.8811 ^ place851/X (sg13g2_buf_1)
     8  109.7023    0.6959    0.8027    3.6838 ^ place850/X (sg13g2_buf_1)

The test-mode reset reaches the registers through ``rst_n``'s port buffer and
a chain of ``sg13g2_buf_1`` repair buffers, within its 4.0 ns bound. Timing
repair after the tree finds no violation on it even at a setup margin of
0.5 ns, because the placement estimate reads the long reset wires lighter
than extraction does. It needs repair on the global routes, or a reset tree
of its own.

Results
-------

.. image:: ../doc/images/disparity_histogram_routed.png
   :width: 400

The routed partition of the last run: the four banks in two mirrored pairs,
the channels between each pair's pin edges, and the logic column on the east
side with the pins at its south end.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - trial floorplan
     - global route, failed
     - \-
     - \-
     - \-
     - 6,847
     - \-
     - die 806,322
   * - first routed database
     - sign-off, 4 checks failed
     - +0.360
     - 0.000
     - +0.052
     - 0
     - 0
     - cells 36,678, die 844,550
   * - second routed database
     - sign-off, 3 checks failed
     - -0.014 (recovery, ``capture``)
     - -0.092
     - +0.054
     - 0
     - 0
     - cells 37,696, die 844,550
   * - this flow (``BUILD=build/backend/cycle2``)
     - sign-off, 2 checks failed
     - -0.158 (recovery, ``capture``)
     - -1.239
     - +0.050
     - 0
     - 0
     - cells 37,720, die 844,550

Slack is sign-off's worst over every mode and corner, with extracted
parasitics. Overflow is global routing's, DRC the router's markers and the
kit's deck.

Open
----

- The test-mode reset misses its 4.0 ns bound by up to 0.16 ns at eight
  registers (above).
- 82 to 87 nets break the antenna rule. The repair on detailed routes needs a
  second detailed route that converges; more room at the pins' end of the
  logic column, or diodes placed with the port buffers, are the next steps.
- The views that the top reads now come from the routed database by default
  (``ABSTRACT_STAGE`` = final), so a top build runs the partition to GDS
  first, and ``make ci`` routes the partition too.
- The partition's outline changed (802.16 x 1052.84 um), so the top's
  floorplan moves with it.
- The clock tree builder's own balancing is bypassed for the banks. The
  banks take the clock 0.3 to 0.8 ns ahead of the registers, which the write
  paths pay for.
