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
