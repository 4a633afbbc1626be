Partition scan enable budget
============================

Flat timing of the top's timing ECO layout (stage of 1aca39d, ``make -j6 THREADS=8 signoff`` at 87b0ae5) missed
``scan_en`` at the slow corner by 0.076 ns on one endpoint, the test enable of clock gate ``_1285_`` in partition 0.
Every other flat run passed. The path from the port:

::

                            4.000    7.790 ^ input external delay
     1    0.303    0.485    0.403    8.193 ^ scan_en (in)
     6    0.137    0.092    0.310    8.503 ^ input85/X (sg13g2_buf_16)
     2    0.161    0.080    0.229    9.067 ^ scan_enable_u_histogram_0_2/X (sg13g2_buf_16)
     4    0.112    0.710    0.676    9.743 ^ u_histogram_0/input23/X (sg13g2_buf_1)
     7    0.110    0.697    0.710   11.772 ^ u_histogram_0/place1026/X (sg13g2_buf_1)
                                    -0.076   slack (VIOLATED)

Cause
-----

The top counts the 4.0 ns scan budget from its own mean clock arrival (3.79 ns at the slow corner). The partition's
registers take their clock about 0.6 ns earlier in the top, and the port wire, the port's input buffer and the
repeater chain take 1.28 ns to the partition pin, so ``scan_en`` reaches the pin 5.9 ns after the partition's mean
arrival. The partition's flow budget was 5.7 ns, so its repair left a chain of ``sg13g2_buf_1`` and ``sg13g2_buf_2``
cells that takes 2.7 ns from the pin to the gate.

The top cannot take the 1,080 um port wire off the path: the port stands on the south edge under partition 2, and
the top's first standard-cell row starts at y = 1,077.3 um, so no buffer fits nearer the port than the input buffer
that placement chose.

Builds
------

Each build ran the partition's flow from synthesis with ``THREADS`` = 8 (6 for the last), beside other runs.

.. list-table::
   :header-rows: 1

   * - budget, antenna settings
     - antenna nets (global route, detailed route, each round)
     - outcome
   * - 5.7 ns, 2 rounds at 10% (signed off)
     - 45, 8, 1, 0
     - ``SIGNOFF PASS``, setup +1.093 ns; flat ``scan_en`` -0.076 ns at the top
   * - 7.0 ns, 2 rounds at 10%
     - 28, 23, 6, 3
     - ``antenna`` fails on 3 nets (ratios 289 to 373 against 200), ``rebuilt`` on the new chain file, ``record``
       on setup +0.803 ns; the flow's final report -0.246 ns on the 7.0 ns budget
   * - 7.0 ns, 4 rounds at 10%
     - 28, 23, 6, 3, 1, 1
     - net1006, a scan enable net of eight gates, stays at a ratio of 364
   * - 7.0 ns, 4 rounds at 30%
     - 28, 23, ...
     - stopped in the first round, which repeated the build before diode for diode
   * - 6.3 ns, 2 rounds at 10%
     - 38, 12, 2, 0
     - ``electrical`` fails on one pin, ``record`` on setup +0.897 ns; see below

At 7.0 ns the repair rebuilt the enable tree with channel buffers and long fanout nets, whose gates the diode rounds
could not protect, and the ratio margin changed no diode count. The budget of 6.3 ns is the 5.9 ns that the top
delivers plus 0.4 ns. There the repair went from -0.740 ns to -0.049 ns at the clock tree, and the route ended at
+0.099 ns on the flow's estimate. In the final report the worst clock-gate enable reads -0.052 ns on the 6.3 ns
budget, that is about +0.35 ns on the 5.9 ns that the top delivers. Its tree takes 2.25 ns from the pin:

::

                            6.300    8.070 ^ input external delay
     6    0.215    0.351    0.410    8.579 ^ input23/X (sg13g2_buf_4)
     3    0.125    0.213    0.468    9.047 ^ channel_buffer_251098/X (sg13g2_buf_4)
     6    0.073    0.080    0.238    9.286 ^ place1030/X (sg13g2_buf_8)
     8    0.142    0.130    0.207    9.492 ^ place1022/X (sg13g2_buf_8)
     8    0.069    0.227    0.336    9.829 ^ fanout1160/X (sg13g2_buf_2)
     6    0.130    0.417    0.491   10.320 ^ place1010/X (sg13g2_buf_2)

``signoff run`` on that partition failed ``electrical`` alone besides ``record``: the read data net of bank 1 bit 22
reads 87.45 fF at the slow corner against the macro pin's limit of 64 fF. The net runs from the macro's
``A_DOUT[22]`` to a ``sg13g2_buf_2`` near the partition's east edge, and 57 fF of its load is coupling to two
neighbours along its detailed route, which the flow's repair on global routes (at a capacitance margin of 40%) cannot
see. Every other check passed, hold +0.076 ns.

Outcome
-------

The partition flow, its constraints and its chain file stay those of the signed-off partition (5.7 ns), and the top
is laid out on that partition. The ``scan_en`` miss at partition 0's clock gate stays in ``signoff/pending``. A
budget near 6.3 ns needs the partition's flow to repair capacitance on its extracted wires, as the top's repair stage
does, which was not tried.
