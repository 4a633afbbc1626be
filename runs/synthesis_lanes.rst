Synthesis cell count against LANES
==================================

The top was synthesized at ``LANES`` = 2, 3 and 4 to choose the labeling width
that comes nearest to the planned cell count. Each run used a copy of the RTL
in which only ``obstacle_pkg::LANES`` was changed, with the flow's own
synthesis script (scan flip-flops, clock gates from ``clockgate``, delay-driven
ABC without buffering):

.. code-block:: sh

   for n in 2 3 4; do
     mkdir -p build/lanes/l$n/rtl
     cp rtl/*.sv build/lanes/l$n/rtl/
     sed -i "s/localparam int LANES = 4;/localparam int LANES = $n;/" build/lanes/l$n/rtl/obstacle_pkg.sv
     make synth-obstacle_extractor RTL_DIR=build/lanes/l$n/rtl BUILD=build/lanes/l$n
   done

Cells are counted without buffers, from ``synth_cells.txt``. The partition
does not depend on ``LANES``, and the top's count leaves out the four
partition instances and the two memories.

Results
-------

The RTL is that of commit d3e8f4f with ``LANES`` edited as above.

.. list-table::
   :header-rows: 1

   * - level
     - LANES
     - cells
     - estimate
   * - ``obstacle_extractor`` (own)
     - 2
     - 36,915
     - 17,000
   * - ``obstacle_extractor`` (own)
     - 3
     - 36,081
     - 17,000
   * - ``obstacle_extractor`` (own)
     - 4
     - 36,390
     - 17,000
   * - ``disparity_histogram``
     - any
     - 1,008
     - 12,500

``LANES`` = 3 comes nearest to the estimate and is the value in
``obstacle_pkg``. The three widths lie within 2.3% of each other, which is
about the scatter of ABC's mapping, so the choice rests on a small margin.

Every width lands at more than twice the top's estimate. The count is set by
state that does not scale with the lanes: about 6,700 of the top's cells are
scan flip-flops, chiefly the live record file (40 records of 64 bits in
flip-flops, about 17,800 cells with its two write and three read ports), the
line buffer that serves as the flat merge table, and the slot table. The
partition is the opposite case: its banks hold all the bins, and its logic is
8% of the estimate. In all, the design has about 40,100 cells against the
planned 67,000.

An earlier labeling unit with 48 records gave 44,214, 45,060 and 46,477 cells
at ``LANES`` 2, 3 and 4.

What was not checked
--------------------

The counts are those of synthesis only. The plan's rule that a count far below
the estimate at ``LANES`` = 4 reopens the readout width does not apply, since
the top is far above it.


Results with the 128-label merge table
--------------------------------------

The labeling unit was changed after RTL freeze to the 128-label merge table with a row-end closure (see the
labeling chapter). The count was repeated with the RTL of the working tree, in the same way: a copy of ``rtl/`` per
width with only ``LANES`` edited, and ``make synth-obstacle_extractor RTL_DIR=... BUILD=...``. Three forms of the
unit were counted on the way.

.. list-table::
   :header-rows: 1

   * - labeling unit
     - LANES 2
     - LANES 3
     - LANES 4
   * - slot pointer in each of the 128 labels, 40 slots, scan marks registered
     - 55,496
     - 57,198
     - 58,760
   * - slot found by its owner among 40 slots, scan marks in the scan clock
     - 50,425
     - 52,818
     - 55,108
   * - as above with 36 slots
     - 47,856
     - 50,536
     - 52,138

The slot pointers cost 768 flip-flops and four 128-way multiplexers for the look-ups. Keeping a 7-bit owner in each
slot instead and comparing it with the label, together with marking closed slots in the scan clock, cut about 5,000
cells. Each record slot costs about 600 cells, chiefly its three read ports, so cutting the file from 40 to 36
slots, one more than the proof needs, saved about 2,500.

The package sets 36 slots at ``LANES`` 2 and 3 and 40 at ``LANES`` 4. With 36 slots at ``LANES`` 4 the alternate-row
singleton map of ``+test=dense`` took 2,991 clocks against the bound of 2,944, and with 40 it took 2,739. The final
RTL, which also takes a 128-input OR of label states out of the list end (see Placement below) and drops a capture
wait that no row at two to four lanes can reach, gives these counts for the configurations that the package
builds:

.. list-table::
   :header-rows: 1

   * - level
     - LANES
     - record slots
     - cells
     - estimate
   * - ``obstacle_extractor`` (own)
     - 2
     - 36
     - 47,962
     - 17,000
   * - ``obstacle_extractor`` (own)
     - 3
     - 36
     - 50,444
     - 17,000
   * - ``obstacle_extractor`` (own)
     - 4
     - 40
     - 54,252
     - 17,000

``LANES`` = 2 comes nearest to the estimate and is now the value in ``obstacle_pkg``. The margin over ``LANES`` = 3
is 5.2%, more than the scatter of ABC's mapping. The changed unit adds about 11,000 cells at ``LANES`` 2 over the
earlier one, so the top stays at almost three times its estimate. At ``LANES`` 2 and 3 the top's own count stays
below 51,000, and at ``LANES`` 4 it does not.

The bench was run at each width with its cases generated for that width by ``tests/cases/gen_cases.py``. The list
latency figures are in the specification's latency budget. All ten runs passed at ``LANES`` 2 and 3 on both levels.
At ``LANES`` 4 the generator builds only ``workload`` and ``dense`` (the others stop on a point outside the
stripes), and those two runs passed.

Placement at LANES 2
~~~~~~~~~~~~~~~~~~~~

The top was placed with the flow of the working tree (``make place-obstacle_extractor PARTITION_FROZEN=1``, the
partition's views copied from its last build), with the RTL before the capture wait was dropped (47,673 cells). The
floorplan sizes the band from the cell area, 859,028 um\ :sup:`2` at 50.2% of the rows, and the die came out at
1673.76 x 3274.80 um against 1668.96 x 2881.68 um with the earlier unit. The first placement missed on the labeling
unit's list end::

   Startpoint: u_labeler/u_table/retired[11]$_DFF_PN0_
   Endpoint: u_labeler/drain_row[4]$_DFFE_PN0P_
                                       -0.665   slack (VIOLATED)

The path ran from one label's state flag through about 50 repeaters to the OR of all 128 labels' states, which the
list end waited for, and on into the drain row's reset. That term is redundant: after the final capture a closed or
retired label is freed in the clock in which its slot is released, so the list end now waits only for the slots. The
second placement has no labeling path among the violators.

.. list-table::
   :header-rows: 1

   * - placement
     - worst slack, ``func`` slow
     - worst labeling endpoint
     - total negative slack
   * - list end waits for the label states
     - -0.665 ns (``u_labeler/drain_row``)
     - -0.665 ns
     - -4.871 ns
   * - list end waits for the slots only
     - -1.261 ns (``u_register_port/overrun_count``)
     - +0.23 ns (``u_labeler/u_table/reserved``)
     - -5.595 ns

The remaining violators all ran from ``u_histogram_1/hist_overrun`` into ``u_register_port/overrun_count``
behind a chain of 41 ``sg13g2_buf_1`` cells that setup repair had strung onto the path (5 ns of delay). The flow
now takes such chains out after each setup repair (``remove_buffer_chains`` in ``flow/setup.tcl``).

With the flow's wire model raised to the extracted wires (``runs/top_wire_model.rst``), the same placement read
-1.17 ns at the allocator once the chains were out: the search for the two lowest free labels ran two 128-bit carry
chains in series, from the label states into ``u_table/reserved``, behind a ``sg13g2_nand4_1`` at 1.4 ns of slew.
The allocator now finds its candidates one clock ahead, the lowest and the highest free label side by side (labeling
chapter, Allocation). Yosys then took the candidate registers for a state machine and did not end its extraction
within 15 minutes, so they carry ``fsm_encoding = "none"``.

.. list-table::
   :header-rows: 1

   * - placement (commit 4101341, ``make place-obstacle_extractor PARTITION_FROZEN=1 THREADS=6``)
     - cells after synthesis
     - worst slack, ``func`` slow
     - total negative slack
   * - allocator one clock ahead, wire capacitance x 1.3, chains removed
     - 48,992
     - +0.664 ns
     - 0.000 ns

The die is 1673.76 x 3286.14 um. Placed timing is within 5% of the period (``reports/place_func_slow.rpt``). With
the allocator change the bench's dense map takes 3,964 clocks at ``LANES`` 2 (3,901 before), against the bound of
4,864.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The counts are those of synthesis, and the slack that of placement only. The bench cases under ``tests/cases/``
are generated for ``LANES`` 2 by ``tests/cases/gen_cases.py``. At ``LANES`` 3 and 4 they must be generated again
before the bench can pass.
