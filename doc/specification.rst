Specification
=============

Bandundu-OD is the obstacle extractor of the stereo SoC. It builds the U-disparity histogram of the 1920x1080
disparity map while the map streams in, and in the vertical blank it removes the ground, thresholds the histogram,
labels the connected blobs and sends one 64-bit record per obstacle. It is built in IHP SG13G2 for a 115 MHz
clock, with about 67,000 cells and 18 SRAMs (an estimate until the first synthesis).

The design has two levels. The partition ``disparity_histogram`` is hardened once and placed four times
(``u_histogram_0`` to ``u_histogram_3``), and each copy counts one 480-column stripe. The top
``obstacle_extractor`` holds the four copies, reads their histograms out, and does everything after that. What you
see at the ports and registers is specified in :doc:`interface`, the labeling unit in :doc:`labeling`, and the
clocks, modes, port budgets and timing exceptions in :doc:`constraints`.


Overview
--------

Data flow
~~~~~~~~~

#. Each stripe delivers one 7-bit disparity per clock in line bursts of 480 pixels, with ``sof`` on a frame's first
   pixel and ``eol`` on each line's last, and with no backpressure.
#. The stripe's partition adds the pixel to the bin given by its column bin (32 columns wide) and its disparity.
   A bin word holds a saturating count and the first and last image line counted. The count is a read-modify-write
   of a two-port bank, pipelined and forwarded so that one pixel per clock is counted without a stall.
#. When all stripes have ended the frame, the top reads the 60 x 128 map (60 column bins, 128 disparities) row by
   row from the four partitions. Each read also clears the bins for the next frame.
#. For each map row the top reads a ground count and a threshold from a 64x64 table that firmware refits each
   frame. A cell is foreground if its count exceeds the ground by more than the threshold.
#. The labeling unit labels the foreground cells, LANES per clock, and closes a blob at the end of the first map
   row that has no cell of it.
#. The record of each closed blob leaves on the obstacle stream, directly or through a 256-record queue when the
   receiver is slow. The last record of a frame carries ``obs_last``.

Names
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Levels
     - ``disparity_histogram`` (partition), ``obstacle_extractor`` (top)
   * - Package
     - ``obstacle_pkg`` holds ``LANES`` and the shared constants
   * - Clocks
     - ``clk`` (115 MHz, 8.695 ns), ``test_clk`` (100 MHz, 10 ns)
   * - Modes
     - ``func``, ``capture``, ``shift``
   * - Reset
     - ``rst_n``, active low
   * - Regions
     - region k is ``u_histogram_k`` for k = 0 to 3, region 4 is the top's own logic
   * - SRAM wrappers
     - ``sram_2p_512x32``, ``sram_1p_64x64``, ``sram_1p_256x64``, each holding its macro as ``u_macro``
   * - Cell wrappers
     - ``clock_mux``, ``clock_gate``, ``reset_sync``, ``reset_mux`` (the only modules that name kit cells)

Every flip-flop has an asynchronous reset. Ordinary clock gates are not written in the RTL but inserted by the
Yosys ``clockgate`` pass (``sg13g2_slgcp_1``, test enable from ``scan_en``).


Histogram partition
-------------------

Bins and banks
~~~~~~~~~~~~~~

A pixel at stripe column x (0 to 479), line y (0 to 1079) and disparity v (1 to 127) falls into column bin
c = x/32 (0 to 14). Bin c of disparity v lives in bank c[1:0] at word address {v, c[3:2]}, so each of the four
banks holds 512 words and neighbouring bins of one map row sit in different banks. In bank 3 the words with
c[3:2] = 3 would hold column bin 15, which does not exist, so they never receive a pixel.

A bin word has three fields.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Update
   * - [31:22]
     - count
     - plus one per pixel, saturating at 1023
   * - [21:11]
     - top row
     - y of the first pixel counted
   * - [10:0]
     - bottom row
     - y of the latest pixel counted

A word with count 0 is empty and has both rows 0. The first pixel sets top and bottom to y, and later pixels set
only the bottom, because lines arrive in order. A saturated count still moves the bottom row.

Each bank is a two-port 512x32 macro. Port A reads and port B writes. The macro does not define a read and a write
of one address at the same edge, and the design never issues one.

Pixel pipeline
~~~~~~~~~~~~~~

The pipeline takes one pixel per clock and never stalls. A pixel that is at the partition's pins in clock n is
written in clock n+4.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Clock
     - Stage
     - Work
   * - n
     -
     - The pixel and ``hist_accept`` are at the pins and are captured by the input register.
   * - n+1
     - P1
     - The input register drives the framing state machine, the column and line counters, the word address and
       the bank select, which are registered.
   * - n+2
     - P2
     - The address drives port A of the selected bank, which samples the read at the end of the clock.
   * - n+3
     - P3
     - SRAM access. Read data arrives about 6.6 ns after the edge and is captured by the P4 register at the bank
       pins.
   * - n+4
     - P4, P5
     - The update (forwarding select, saturating increment, row update) works on the P4 register, and port B writes
       the result at the end of the clock.

The update from registered read data to the bank write, forwarding included, is exactly one clock, and nothing but
the P4 register stands between the macro's output and that logic. The P4 register and the update logic are sliced
by bit and placed under the bank's pins (see `Floorplan and clocking`_).

Forwarding
~~~~~~~~~~

A read cannot see the writes of the two pixels just ahead of it. The pixel one clock ahead writes one edge after
the read, and the pixel two clocks ahead writes at the same edge. So the update stage keeps the last two words it
wrote, and P1 compares each pixel's bank and word with those of the pixels in P2 and P3. On a match the read is not
issued, and the update takes the newer matching word instead of the P4 register. The undefined read and write of one
word at one edge therefore never occurs. From three clocks apart the read sees the write in the bank.

A run of pixels into one bin, which is the common case on a flat surface, therefore counts from the forwarded value
every clock. The ``+test=forwarding`` run checks every distance from 1 to 5 and the saturation at 1023.

Framing
~~~~~~~

The partition counts columns and lines itself, evaluated on the registered pixel, so that a bad line costs at most
its own frame. It has three states after its clear sweep.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - State
     - Pixels
     - Leaves when
   * - IDLE
     - Dropped, except a ``sof`` that finds ``hist_accept`` at 1, which is counted as column 0 of line 0.
     - A ``sof`` is accepted (IN_FRAME).
   * - IN_FRAME
     - Counted at the current column and line. A line ends after column 479 or at an ``eol``, whichever comes
       first.
     - Line 1079 ends, a ``sof`` arrives, or 4,096 clocks pass without a valid pixel (DONE).
   * - DONE
     - Dropped. A ``sof`` pulses ``hist_overrun``.
     - The readout's clear of word 511 is written (IDLE).

Each missing or misplaced ``eol``, each ``sof`` inside a frame and each time-out pulses ``hist_error``. The rules
as seen at the top's pins, with what each costs, are listed under Framing errors in :doc:`interface`.

The early ``eol`` rule, the time-out and the dropping of a whole frame after a dropped ``sof`` keep the partitions
in step. Without them a stripe that loses one pixel never reaches its frame end, the next ``sof`` ends the frame
inside the next frame's burst, and every later frame is spoiled until reset.

Clear sweep
~~~~~~~~~~~

After every reset release the partition writes zero to addresses 0 to 511 of all four banks on port B, one
address per clock, so the banks start clean at power-up and after a reset that cut a readout. ``hist_ready`` is low
during the sweep, pixels are dropped, and the top sends no readout request. After the sweep the state is IDLE.

Readout and clear
~~~~~~~~~~~~~~~~~

A readout request ``{d, g}`` reads word ``{d, g}`` of all four banks on port A through the same input register and
address register as a pixel. The answer leaves from the P4 registers with ``rd_valid`` exactly four clocks after the
request was at the pins, as ``rd_data = {bank3, bank2, bank1, bank0}``. Port B writes zero to the same word at
the end of that clock, two edges after the read, so a request can come every clock and a clear never meets a read
of its own word.

Readout and counting never overlap. Pixels are dropped in DONE, and a new frame is accepted only after every
partition has left DONE, which happens when the clear of word 511 has been written. A partition that is IDLE at
readout (it missed its ``sof``) is read like the others and returns zeros, because its banks are clean.

Status
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Meaning
   * - ``hist_ready``
     - The clear sweep has ended.
   * - ``hist_busy``
     - IN_FRAME, or DONE while a write of the frame is still in the pipeline. It falls in the clock after the last
       pixel's write.
   * - ``hist_frame_done``
     - DONE with every write of the frame done. The bins wait for readout.
   * - ``hist_overrun``
     - One-clock pulse per dropped ``sof`` (IDLE without accept, or DONE).
   * - ``hist_error``
     - One-clock pulse per framing error event.


Top
---

Frame accept and readout start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top holds one accept flip-flop, ``hist_accept``, fanned out to all four partitions. Each partition samples it
with its pixel, so a ``sof`` at the pins in a clock sees the flag's value of that clock. The flag opens in the clock
after one in which CONTROL.ENABLE is 1, all four ``hist_ready`` are high, no ``hist_busy`` or ``hist_frame_done`` is
high, and no ``sof`` arrived on any stripe in that clock or the 16 before it. A frame's four ``sof`` arrive within 16
clocks, so no frame has a ``sof`` on both sides of an opening.

While the flag is open, the first ``sof`` on any stripe starts a window. The flag stays 1 in the 16 clocks after that
``sof``'s clock, so the other stripes' ``sof`` of the same frame see 1 too, and it falls in the 17th. With ENABLE low
and no window running, the flag falls in the next clock, unless a ``sof`` in that clock starts one. Closed, it stays 0
until the readout has cleared every partition's frame and the opening conditions hold again.

All four ``sof`` of one frame therefore get the same outcome. In a frame that was taken, a ``sof`` more than 16 clocks
after the frame's first one is dropped on its stripe with ``hist_overrun``, and that stripe reads as zero. A stripe
whose first pixel has no ``sof`` stays IDLE and reads as zero, and the list carries FRAME_ERROR, because that partition
holds no frame at the readout start.

The flag guards against two hazards. It does not wait for a gap in the pixels, because a stripe that keeps sending
pixels after the frame's end would then hold it open, and no readout would start within the list latency. The readout
therefore never waits for the stripes to stop sending. If a partition could open a frame on its own, one list could mix
two frames, for example when a partition that missed its ``sof`` opens the next frame while the others still hold the
previous one, when a readout stalls near row 127 while a new ``sof`` arrives, or when the reset synchronizers release
one clock apart. The flag stays closed until the readout has cleared every partition, so no partition opens a frame
beside the others' older one.

A readout starts when all of the following hold:

* ``hist_accept`` has been 0 for at least 2 clocks, so any ``sof`` sampled with the flag at 1 has already raised its
  partition's ``hist_busy``,
* all four ``hist_ready`` are high and no ``hist_busy`` is high,
* at least one ``hist_frame_done`` is high,
* the previous list is complete.

STATUS.READOUT rises at the start, and LIST_LATENCY counts from it.

Readout order and map
~~~~~~~~~~~~~~~~~~~~~

The top reads in map-row order. For each row d from 0 to 127 it sends, to partition 0 and then 1, 2 and 3, the four
requests ``{d, g}`` for g = 0 to 3. That makes 16 requests per map row and 2,048 per frame, at most one per clock.
Bank b of the answer for partition p and group g is map column C = 15p + 4g + b of map row d. The word with
g = 3 and b = 3 is padding and is dropped, which leaves 60 columns.

The readout is paced by the top. A request is sent only when the top has room for its answer (credit-based), so an
answer is never lost when labeling stalls, and a stall of the readout never reaches the pixel input.

Ground and threshold
~~~~~~~~~~~~~~~~~~~~

The table ``sram_1p_64x64`` holds map rows 2w and 2w+1 in bits [31:0] and [63:32] of word w, each half as a 16-bit
ground in [15:0] and a 16-bit threshold in [31:16]. The pipeline reads the word when the readout starts the row, and
the readout runs ahead of the labeling into its answer buffer, so the read can come up to one map row time before
the row's cells (``+test=registers`` locates it). A register write takes effect for every row whose read comes
later. A cell's excess is its count minus the ground,
floored at 0, and the cell is foreground if the excess is above the threshold. The excess, the bin's top and bottom
rows and the foreground flag of LANES cells go to the labeling unit as one beat, realigned so that lane i holds
column ``cell_col + i``.

Labeling
~~~~~~~~

The labeling unit labels the map with 8-connectivity in raster order, LANES cells per clock and 60/LANES beats per
map row. A foreground cell takes its label from its left neighbour and the three cells above, or a new one. Labels
are 7 bits, and their state sits in a 128-label union-find merge table of flip-flops. The table is kept flat: the
labels of the row above and of the current row sit in a line buffer, and every union of roots a < b renames every
line entry that holds b, so the line holds only roots and a look-up never follows a chain. Each live label owns a
slot of the record file, 36 records of flip-flops that hold the extents and mass of every live blob, so map density
never causes a memory access.

The unit was changed after RTL freeze. Its earlier form had 40 labels, each the index of its own record, and closed
one root per clock from a drain row. That was below the 128-label merge table, closed at each row end, that the
requirements set, and its closure did not follow their eight clocks per row. The change is listed in
:doc:`design_review`.

Seen from outside, the unit sends exactly one record per blob. A blob closes at the end of the first map row that
has none of its cells. Two clocks after the last beat of row d is labeled, the closure captures a 128-bit vector of
the roots that have no cell in row d and are not new in row d+1, and scans it 16 labels per clock over the next
eight clocks, marking their record slots closed. Labels allocated or merged while the scan runs are not in the
vector, so they are never closed by it. After row 127 a final closure captures every root. The closed records leave
in non-decreasing ``disp_max``, one per clock. A closed label is freed once its record has left the file, and a
label retired by a union at the second row end after the union, so at most 94 of the 128 labels are ever in use (98
at LANES 4).

The pipeline, merge table, closure, label freeing, record slots and the proofs of the bounds are in :doc:`labeling`.

Record output and queue
~~~~~~~~~~~~~~~~~~~~~~~

Closed records leave the live record file at one per clock at most. The single-port ``sram_1p_256x64`` is a queue of
closed records waiting for the stream, and it follows four rules:

#. While the queue is empty and ``obs_ready`` is high, records bypass it.
#. Queue reads have priority whenever the output can take a record.
#. A record is written into the queue only when the output cannot take it. New closed records wait in the record
   file while the output is reading the queue, and also while the queue is empty and its last word is still on its
   way to a free output slot (a read issued or its word waiting), because a record taken then would be written
   behind that word and the port would alternate a write and a read for every record after it. This stalls the
   picks of closed records, and labeling only if the file fills. While every output slot is full, that word waits
   and the queue goes on taking records.
#. When the queue is full, the picks of closed records stall.

The row-end captures and scans of the labeling unit never wait for ``obs_ready``. They go on, and closed records
collect in their slots, until the record file is full and the head beat waits for a free slot.

The requirements place blob extents and mass in the 256x64 table. Here the records of live blobs sit in the
flip-flop record file and the table holds only closed records. Runs, unions and closures then need no access of the
single-port macro, which would not keep the list latency for dense maps (finding 1 of :doc:`design_review`).

With one port, a queue that took every record in turn would spend two accesses per record and fall behind for the
rest of the frame after one clock of ``obs_ready`` low. Under these rules each clock of ``obs_ready`` low costs at
most one clock.

The output register holds back the newest record until the next record exists or the labeling unit raises
``list_end``, so ``obs_last`` always rides on the true last record. The unit raises ``list_end`` only once the final
closure has ended and no closed, draining or picked record is left in the record file. A frame without a blob sends
nothing, and the list is then complete in the clock after ``list_end``.

Register port
~~~~~~~~~~~~~

The 32-bit request/acknowledge port on ``clk`` gives control, status, frame and record counts, the last list's
latency, overrun and error counts, and a window onto the ground and threshold table. Table reads of the pipeline
have priority over register accesses to the window. The protocol, the register map and the outcome wherever
accesses meet the design's own traffic are in :doc:`interface`.


Latency budget
--------------

A frame's list must be complete within 1,024 + 7,680/LANES clocks of its last pixel, for every map. The table counts
from the clock in which the last pixel is at the pins, with ``obs_ready`` high. Steps marked as estimates depend on
pipeline depths that the RTL sets, and the ``+test=workload`` and ``+test=dense`` runs measure the total.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - LANES 4
     - LANES 3
     - LANES 2
   * - Last pixel at the pins to its bank write
     - 5
     - 5
     - 5
   * - Frame end seen, accept flag 0 for 2 clocks, first request at the pins
     - 4
     - 4
     - 4
   * - Request to answer, and the top's answer register
     - 5
     - 5
     - 5
   * - Threshold stage and beat realignment (estimate)
     - 3
     - 3
     - 3
   * - 128 map rows
     - 2,048
     - 2,560
     - 3,840
   * - Labeling pipeline to the capture of row 127
     - 2
     - 2
     - 2
   * - Closure of row 127 and final closure up to the first final pick
     - 11
     - 11
     - 11
   * - Up to 30 records at one per clock, and the output register
     - 32
     - 32
     - 32
   * - Total
     - 2,110
     - 2,622
     - 3,902
   * - Bound
     - 2,944
     - 3,584
     - 4,864
   * - Margin
     - 834
     - 962
     - 962

A map row takes the longer of the readout's 16 requests and the labeling's 60/LANES beats. At LANES 4 the readout
sets the pace (16 clocks against 15 beats), and at LANES 3 and 2 the labeling does (20 and 30 beats), with the
readout running ahead into its answer buffer.

The map enters the total through the records at its end and through waits for free record slots. Two blobs that
both have cells in two consecutive map rows have column spans that neither overlap nor touch, so two consecutive
rows hold at most 30 blobs, and at most 30 blobs close at row 127 and at the final closure together. A row end can
close 30 blobs while the next row allocates up to 30 new ones, and the 36 record slots cannot hold both, so
labeling waits for slots that the output frees at one per clock. The alternate-row singleton map (one-cell blobs on
alternate columns of every odd row, 1,920 records) does this at every other row end. At ``LANES`` 2 a beat takes at
most one new label, as fast as slots are freed, and the map runs without a wait. Runs, unions and closures work in
flip-flops, so no map density adds a memory access.

The table leaves out the waits for record slots. The bench measures the latency from the frame's last pixel to the
list's end, and the worst measured map is the alternate-row singleton map of ``+test=dense``. The figures below are
those of the changed labeling unit, at each ``LANES`` with the bench cases generated for it. The row for
``LANES`` 2 comes from the bench at commit 4adfeed, whose workload reaches its full frame after a shorter one. At ``LANES`` 4 only the
two cases of the table were generated, and the file has 40 slots there, because with 36 the singleton map took
2,991 clocks against the bound of 2,944.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 24 22

   * - LANES
     - Slots
     - ``+test=workload``
     - ``+test=dense``
     - Bound
   * - 2
     - 36
     - 3,879
     - 3,901
     - 4,864
   * - 3
     - 36
     - 2,600
     - 3,251
     - 3,584
   * - 4
     - 40
     - 2,088
     - 2,739
     - 2,944

At ``LANES`` 2 the singleton map needs no more time than the streak map, because a beat takes one new label at most
and the output frees one slot per clock. At 3 and 4 it waits for slots in every other row, about 630 clocks per
frame.

LANES above 4 gains nothing. The readout returns at most four bins per transfer from one partition, so a map row
never takes fewer than 16 clocks, and LANES 4 already labels a row in 15 beats. LANES 5 or 6 would take the same
2,048 clocks of rows with more labeling logic. At LANES 8 the bound is 1,984 clocks, below the 2,048 that the rows
alone take, and a row of 7.5 beats would be shorter than the 9 clocks of its closure. LANES is therefore set within
2 to 4 at the first synthesis, where its cell count comes nearest the estimate. If the count at LANES 4 is far below
the estimate, the readout is widened to read two partitions per clock and this specification is reviewed again.


Clocks and modes
----------------

Region clocks
~~~~~~~~~~~~~

``clk`` is the only functional clock, and ``test_clk`` never runs together with it. Each of the five regions has its
own clock, made by a ``clock_mux`` (``test_mode`` selects ``test_clk``) followed by a ``clock_gate`` with the enable
``!scan_en | slot[k]``. All ten cells and the slot ring are placed together (see `Clock tree`_).

``slot[4:0]`` is a one-hot ring on the top region's clock after its ``clock_mux`` and before its gate, which is
``test_clk`` in test and ``clk`` in operation, so the ring is clocked in every mode. It resets to 5'b00001, is held there while ``scan_en`` is
low, and moves from ``slot[k]`` to ``slot[k+1]`` (and from ``slot[4]`` to ``slot[0]``) at each rising edge of
``test_clk`` while ``scan_en`` is high.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 14 46

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock
     - Region clocks
   * - ``func``
     - 0
     - 0
     - ``clk``
     - every region takes every edge
   * - ``capture``
     - 1
     - 0
     - ``test_clk``
     - every region takes every edge
   * - ``shift``
     - 1
     - 1
     - ``test_clk``
     - region k takes one edge in five, in turn

In ``shift`` the regions take the edges of ``test_clk`` in turn, so that no two regions switch on one edge. This
spreads the shift current over five 10 ns slots, and each region's drop is checked with its power drawn within its
own slot. STA times each gated region clock as ``test_clk`` with every edge, which is conservative for setup and
hold. The SDC of each mode is described in :doc:`constraints`.

Shift protocol
~~~~~~~~~~~~~~

A shift cycle is five periods of ``test_clk``. Counting from the first rising edge after ``scan_en`` rises, region k
takes edge k+1 of every cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Edge of the cycle
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Region that shifts
     - ``u_histogram_0``
     - ``u_histogram_1``
     - ``u_histogram_2``
     - ``u_histogram_3``
     - top
   * - Tester
     - samples every ``scan_out`` at this edge
     -
     -
     -
     - changes every ``scan_in`` within 4.0 ns after this edge

The tester keeps to these steps:

#. Raise ``scan_en`` between two edges, with the first bit of every chain already on ``scan_in``. The ring is in slot
   0 then, because it is held there while ``scan_en`` is low.
#. Change every ``scan_in`` once per cycle, within 4.0 ns after its fifth edge, and hold it until the fifth edge of
   the next cycle.
#. Sample every ``scan_out`` at the first edge of each cycle (the value before that edge).
#. Lower ``scan_en`` only after the fifth edge of a cycle, before the next edge.

Each region takes exactly one edge between two changes of ``scan_in``, so it takes every bit once. A chain's output
changes only at its own region's edge, and every region's output is stable from the fifth edge of one cycle until
the first edge of the next, which is where the tester samples. Leaving ``shift`` after a fifth edge gives every
region the same number of shift edges. The scan shift simulation runs every chain with this protocol.


Reset
-----

There is one reset, ``rst_n``, and one functional clock, so a reset of the ``clk`` domain is a reset of the whole
design. Asserting ``rst_n`` resets every region at once and asynchronously. Release goes through a two-flop
``reset_sync`` per region, on that region's clock, so two regions can leave reset one clock apart.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Unit
     - In reset
     - After release
   * - Partition
     - Every flip-flop at its reset value, ``hist_ready`` low, pixels dropped. Bank contents unknown.
     - Clear sweep for 512 clocks, then IDLE with ``hist_ready`` high.
   * - Accept and readout
     - ``hist_accept`` 0, no request, STATUS.READOUT low.
     - No request before all four ``hist_ready``. The flag stays 0 until firmware sets ENABLE.
   * - Labeling and output
     - Merge table, flags, live record file and queue pointers empty. ``obs_valid`` low.
     - Idle until the next readout.
   * - Register port and registers
     - ``reg_ack`` low. CONTROL, counters and STATUS at 0.
     - Accesses served from the first clock.
   * - Ground and threshold table
     - Contents kept.
     - Contents kept.
   * - Slot ring
     - 5'b00001
     - Held at slot 0 while ``scan_en`` is low.

No port accepts a transfer while the logic behind it is in reset. The partitions drop pixels until their sweep has
ended. ``reg_ack`` and ``obs_valid`` stay low while the top is in reset. The top sends no readout request to a
partition whose ``hist_ready`` is low, and a partition still in reset shows ``hist_ready`` low, so a partition that
leaves reset a clock after the top is simply seen as not ready. Because every partition samples the same accept flag,
partitions that end their sweeps a clock apart still start on the same frame.

A frame cut by reset is lost, and so is the list of a frame in readout. The banks are cleared by the sweep, so no
count of the lost frame reaches a later one. The port behaviour during and right after reset is listed under Reset in
:doc:`interface`.

In ``test_mode`` each region's reset is ``rst_n`` through a ``reset_mux`` after its synchronizer. The tester then
controls reset directly, and shifting data through the synchronizer's flip-flops never resets a region in the middle
of a shift. Because the reset then reaches every register without a synchronizer, the tester must change ``rst_n``
only while ``test_clk`` is stopped.


Scan
----

The design is fully scanned in 20 chains, four per region. Chain 4k+i of region k < 4 is chain i of partition
``u_histogram_k``, stitched inside the partition between its ``scan_in[i]`` and ``scan_out[i]``. Chains 16 to 19 are
the top's own. The four chains of a region are within 5% of each other in length. Every chain has its own top ports
``scan_in[4k+i]`` and ``scan_out[4k+i]``, joined to the partition's ports by buffers only.

No chain passes from one region to another. Each partition holds its own reset synchronizer and reset mux, so
the synchronizer's two flip-flops are clocked by the partition's own region clock and sit on one of its own chains.
The scan stitching places the pair so that no chain ends on a first stage.

The slot ring is not on a chain. It must keep running during shift to deal out the edges, and shifting data through
it would change which region takes the next edge. A faulty ring makes every chain fail the shift test, so the ring
is covered without being scanned. The latches inside the clock gates are not scanned either.

The chain definitions are handed over with their stagger order, which is the region of each chain.


Floorplan and clocking
----------------------

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The four banks stand in one column as two mirrored pairs. In each pair the upper bank is placed in R0 and the lower
one in MX, so both banks' pins, which are on the macro's bottom edge, face one shared channel. The channel holds both
banks' P4 registers and update logic, sliced by bit under the pins, so that the one-clock update path stays short.
``u_bank_1`` stands above ``u_bank_0`` and ``u_bank_3`` above ``u_bank_2``, with the first pair next to the pin edge.
The channel is three cell rows with 24 um clear to each bank, which carries the channel's buses along the banks'
pins, and an 80 um corridor without cells separates the bank column from the logic column and carries the bank buses.
With 12 um clearances and four rows, global routing overflowed and pushed nets across the banks
(``runs/partition_backend.rst``).

A logic column beside the bank column holds the input stage, the framing state machine, the address and forwarding
control, the readout multiplexer and the status outputs. Its end touches the pin edge. All pins are on one edge,
which faces the top's middle band (south in R0).

Starting utilization is 56%, counted as standard-cell area over the rows left beside and between the banks. The
banks fill more than half the core, so a figure that counts macros (as ``signoff``'s ``utilisation_pct`` does)
would read 56% with the cells at under 30% density, which is not the high end that die cost asks for. The floorplan
script reports both figures. The core is sized from this rule at the first synthesis and fixed at RTL freeze.

Signals route on Metal1 to Metal5. The grid has Metal1 rails, Metal5 stripes that run across the banks' Metal4 power
pins, and TopMetal1 straps, which are the partition's power pins.

Top floorplan
~~~~~~~~~~~~~

The partitions stand two by two. ``u_histogram_0`` (north-west) and ``u_histogram_1`` (north-east) are placed in R0
with their pins facing south, and ``u_histogram_2`` (south-west) and ``u_histogram_3`` (south-east) in MX with their
pins facing north. The top's own logic and its two SRAMs fill a band across the middle of the die, which every
partition's pins face. The band reaches the west edge, where the stripes enter, and the east edge, where the obstacle
stream and the register port leave. The two SRAMs stand upright (turned by 90 degrees), side by side and back to
back, at the band's west end, where no partition has its pins. The table is the outer one, with its pins facing a
60 um strip along the west edge, and the queue the inner one, with its pins facing the band. The rows in front of
each pin edge are kept free of cells. An SRAM blocks Metal1 to Metal4 and has its pins along one long edge. Placed as
drawn, the stack covered some partition's pins wherever it stood along the band's edges, and the wires that crossed
it had only TopMetal1 (``runs/top_floorplan.rst``). Upright, it is crossed on Metal5.

Channels between the partitions and to the die edge are plain and at most 40 um wide. ``clk`` and ``rst_n`` enter on
the north edge at the centre and reach the band through the channel between ``u_histogram_0`` and ``u_histogram_1``.
The test pins are on the south edge and reach the band through the channel between ``u_histogram_2`` and
``u_histogram_3``. Signals route up to TopMetal1, and TopMetal2 carries power only.

Power grid
~~~~~~~~~~

Power enters through five TopMetal2 taps per rail, fixed by the chip owner. Three are on the north edge at 1/6, 1/2
and 5/6 of the die width, and two on the south edge at 1/4 and 3/4. Each is a 40 x 40 um landing at the die edge,
with VDD and VSS side by side. TopMetal2 straps run north to south across the whole die and join each partition's
TopMetal1 pins and the band's grid of Metal1 rails and TopMetal1 straps. Over each upright SRAM, TopMetal1 stripes
under the TopMetal2 straps cross its Metal4 power pins.

Clock tree
~~~~~~~~~~

The five clock multiplexers and gates are placed together at the centre of the band, where ``clk`` from the north
and ``test_clk`` from the south meet, and the slot ring is placed next to them. From there the tree builder drives the
top's own flip-flops, memories and clock gates. The partitions' clock pins are not left to it: it would balance each
pin with the top's flip-flops, and the partition's own tree would then put the partition's flip-flops about 1.4 ns
late. Each pin is instead driven from its region's gate through one ``sg13g2_buf_16`` repeater, and ``sg13g2_buf_2``
cells at the pin delay it until it arrives the partition's own insertion delay before the mean of the top's
flip-flops. That delay (``partition_clock_latency``, 1.38 ns at the slow corner) is the mean latency of the routed
partition's flip-flops behind its clock pin, as the physical report measures it. A padding cell adds about 0.3 ns, so
each pin lands within 0.2 to 0.35 ns of its target. Fast-corner hold between regions, across the multiplexers and
gates, is the known risk of this structure.

Synthesis gives one enable clock gate (``sg13g2_slgcp_1``) to each register enable, and the registers behind one
gate can lie over a millimetre of the band. Before the tree is built, the clock-tree stage gives each group of a
gate's registers within 250 um (groups of at least 8) a gate of its own at the group's centre, on the same enable,
test enable and clock: the top's 161 gates become 507, and each gate's own tree is one or two levels deep. Groups
of different enables often share a centre, so each gate moves to the nearest point of a 20 um grid around its
centre that is free of the gates placed before it, and the gates are held in place while the tree is built. The
branch that the tree builder makes for the registers behind no enable gate is then delayed with ``sg13g2_buf_8``
cells at its root to the gated registers' mean arrival on the placement estimate. Release 1.0 (commit 2c8d90e)
predates both steps; ``runs/top_gate_clones.rst`` gives what they change.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 32 18 8 20

   * - Use
     - Macro
     - Size (um)
     - Count
     - Clock to output, slow corner
   * - Histogram banks
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 16
     - 6.6 ns
   * - Ground and threshold table
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 1
     - 5.2 ns
   * - Record queue
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 1
     - 5.2 ns

Each macro sits behind its wrapper. The BIST inputs are tied to 0, ``A_DLY`` and ``B_DLY`` are tied to 1 as the
datasheet requires, and the bit masks are all ones except for the table's half-word writes. The signal pins are on
the macro's bottom edge and the power pins on Metal4. Read data is registered right at the pins, with no logic in
front, because the clock-to-output leaves little of the period.


Sizes and margins
-----------------

The figures below are the plan's estimates. The measured sizes are in the run records: the partition has 1,008
cells (27,642 um\ :sup:`2`) on a die of 802.16 x 1052.84 um, and the top's own logic had 36,081 cells
(658,680 um\ :sup:`2`) on a die of 1668.96 x 2881.68 um with the earlier labeling unit, both at 56% starting
utilization of their rows. With the 128-label merge table the top's own logic has 47,962 cells at LANES 2 after
synthesis (run record Synthesis cell count against LANES), and the floorplan sizes its band from that area. The
partition's logic column is therefore far narrower than below, and the top's band far denser.

Partition core
~~~~~~~~~~~~~~

The bank column sets the core height. Two pairs of banks (219.77 um each) with their 15 um channels, the 1 um
clearances and 2 um between the pairs come to 922 um, rounded to whole rows. The core width is the bank width
(685.49 um), the 30 um corridor and the logic column, whose width gives the cells their 56% of the rows left after
the banks, corridor and channels. The table applies the rule to the cell estimate of the requirements.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Item
     - Value
   * - Four banks
     - 0.603 mm\ :sup:`2`
   * - Cells, 12,500 at about 18 um\ :sup:`2` (estimate)
     - 0.225 mm\ :sup:`2`
   * - Rows needed at 56%
     - 0.402 mm\ :sup:`2`
   * - Rows in the two channels
     - 0.022 mm\ :sup:`2`
   * - Logic column, (0.402 - 0.022) mm\ :sup:`2` / 922 um
     - 412 um
   * - Core, (685 + 30 + 412) um x 922 um
     - 1.04 mm\ :sup:`2`

Counted with macros, the same core reads (0.603 + 0.225) / 1.04 = 80%, which is the figure that ``signoff`` reports.
A core sized to 56% with macros counted would be 1.48 mm\ :sup:`2` and leave the cells at about 27% density over the
rows. The die adds a 20 um margin below the core, where the pin wires run along the lower bank to the logic column,
and 2 um on the other sides.

Top die
~~~~~~~

Two partitions side by side with three channels of 40 um take 2 x 1.13 + 0.12 = 2.4 mm of die width. Two
partitions stacked (0.95 mm each with their margins) with channels at the north and south edges take 1.98 mm of die
height, and a band of about 0.45 mm makes it 2.4 mm. The band (about 1.1 mm\ :sup:`2`) holds the two SRAMs
(0.144 mm\ :sup:`2`, side by side in 1.57 mm) and the top's 17,000 cells (about 0.31 mm\ :sup:`2`), so its density
stays near 33%. The band needs that room for the four 128-bit readout buses, the stripe wires and the clock cluster
rather than for cells.

Bank read path
~~~~~~~~~~~~~~

The path from the bank's clock to the P4 register fixes the period margin of the partition.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - ns
   * - Clock to output at the slow corner (1.08 V, 125 C), light load
     - 6.60
   * - 5% late derate on it
     - 0.33
   * - Wire from the macro pin to the register under it
     - 0.05
   * - Register setup
     - 0.20
   * - Skew between the macro clock pin and the register (estimate)
     - 0.15
   * - Setup uncertainty
     - 0.25
   * - Total
     - 7.58

This leaves about 1.1 ns of the 8.695 ns period. The table and queue macros have 5.2 ns clock to output and about
2.5 ns of margin on the same path.

IR drop shares
~~~~~~~~~~~~~~

The static drop limit is 2% per rail at 1.25 times the power of each of two workloads, all four stripes bursting on a
noisy scene (``+test=workload``) and random-pattern shift (``+test=shift``). The drops of the two levels add, so the
limit is shared as 0.5% to the partition and 1.5% to the top. Static drop is proportional to current, so at the
workload's own power, which is what each level's sign-off measures, the limits are 0.4% and 1.2%. The top gets the
larger share because its TopMetal2 straps carry the current of the whole die from five taps, while each partition's
grid carries only its own current over about 1 mm from straps directly above. The shares rest on estimates with low
confidence, and the first routed run will show them.

Merge table and record file
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge table has one entry of flip-flops for each of the 128 labels (``LABELS`` in ``obstacle_pkg``): four state
flags, two row flags, a 2-bit retire age and a fold flag, 9 bits per label. The record file holds 36 slots of 64
bits (``RECORD_SLOTS``), one per live label rather than one per label, and each slot names its owner label in 7
bits. Open roots that are not yet captured as closed never exceed 30, by the two-row argument under `Latency
budget`_, and reserved, waiting and draining slots add at most five more, so 35 slots are needed and the file has
one more. A full file stalls labeling, which costs time and loses nothing. A record file with one entry for each of
the 128 labels would add about 40,000 cells. At most 94 labels are in use, 36 holding a slot and 58 retired labels
waiting for their second row end. The proofs and the worst maps are in :doc:`labeling`.

Record queue
~~~~~~~~~~~~

The queue is the 256x64 single-port table of the requirements. With ``obs_ready`` high it is bypassed. It holds the
records of about 17 map rows at the densest rate of 30 records per two map rows, so ``obs_ready`` can stay low for
about 270 clocks at LANES 4, and 510 at LANES 2, before closure stalls. Until then closure, labeling and the readout
go on while the records wait in the queue. Each clock of ``obs_ready`` low costs at most one clock of list latency.

Other margins
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Estimate
     - Limit
   * - Partition cells
     - 12,500
     - set at the first synthesis
   * - Top's own cells
     - 17,000
     - set at the first synthesis
   * - Hold buffers
     - about 2% of cell area
     - 10%
   * - Row closure, capture and scan of 128 labels
     - 9 clocks
     - one map row, 15 to 30 clocks
   * - Labels in use
     - at most 94
     - 128
