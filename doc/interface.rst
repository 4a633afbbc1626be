Interface
=========

The obstacle extractor ``obstacle_extractor`` takes the 1920x1080 disparity map of the stereo engine as four
stripes of 480 columns, one 7-bit disparity per stripe and clock. In the vertical blank after each frame it sends
one 64-bit record for every obstacle it found on a valid/ready stream. Firmware sets it up through a 32-bit
request/acknowledge register port. Every functional port is on ``clk``. This chapter gives what you see at these
ports, fully enough to verify the design from them. How the design produces it is in :doc:`specification`, and the
constraints that carry the budgets below are in :doc:`constraints`.


Ports
-----

``N`` stands for the stripe number 0 to 3. Stripe ``N`` is counted by partition ``u_histogram_N`` and covers image
columns 480N to 480N + 479.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 12 10 34

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - north
     - 115 MHz, period 8.695 ns
   * - ``rst_n``
     - in
     - 1
     - none
     - north
     - asserted low asynchronously, released through a synchronizer
   * - ``pxN_valid``
     - in
     - 1
     - ``clk``
     - west
     - input 3.3 ns
   * - ``pxN_disparity``
     - in
     - 7
     - ``clk``
     - west
     - input 3.3 ns
   * - ``pxN_sof``
     - in
     - 1
     - ``clk``
     - west
     - input 3.3 ns
   * - ``pxN_eol``
     - in
     - 1
     - ``clk``
     - west
     - input 3.3 ns
   * - ``obs_valid``
     - out
     - 1
     - ``clk``
     - east
     - output 4.2 ns
   * - ``obs_ready``
     - in
     - 1
     - ``clk``
     - east
     - input 4.2 ns
   * - ``obs_data``
     - out
     - 64
     - ``clk``
     - east
     - output 4.2 ns
   * - ``obs_last``
     - out
     - 1
     - ``clk``
     - east
     - output 4.2 ns
   * - ``reg_req``
     - in
     - 1
     - ``clk``
     - east
     - input 4.6 ns
   * - ``reg_write``
     - in
     - 1
     - ``clk``
     - east
     - input 4.6 ns
   * - ``reg_addr``
     - in
     - 8
     - ``clk``
     - east
     - input 4.6 ns
   * - ``reg_wdata``
     - in
     - 32
     - ``clk``
     - east
     - input 4.6 ns
   * - ``reg_ack``
     - out
     - 1
     - ``clk``
     - east
     - output 4.6 ns
   * - ``reg_rdata``
     - out
     - 32
     - ``clk``
     - east
     - output 4.6 ns
   * - ``test_clk``
     - in
     - 1
     -
     - south
     - 100 MHz, period 10 ns, never running together with ``clk``
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 0 in ``func``, 1 in ``capture`` and ``shift``
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - south
     - 1 in ``shift``, 0 otherwise
   * - ``scan_in``
     - in
     - 20
     - ``test_clk``
     - south
     - input 4.0 ns in ``shift``
   * - ``scan_out``
     - out
     - 20
     - ``test_clk``
     - south
     - output 4.0 ns in ``shift``

An input budget of t ns means that the source changes the signal up to t ns after the rising clock edge at the
port. An output budget of t ns means that the receiver needs the signal t ns before the next rising edge. The
minimum of both is 0 ns. Every output in the table comes straight from a flip-flop, and the stripe inputs are
buffered to the partitions, where they are registered.


Stripe input
------------

Normal framing
~~~~~~~~~~~~~~

A stripe sends a frame as 1080 lines of 480 pixels. A pixel is present in a clock where ``pxN_valid`` is high.
The first pixel of the frame carries ``pxN_sof``, the last pixel of each line carries ``pxN_eol``, and there is no
backpressure. A line is one burst, with ``pxN_valid`` high in every clock from its first pixel to its last. Lines
may follow each other with no gap, and the horizontal blank after a line is at most 4,000 clocks. The four stripes
carry the same line at the same time, and their bursts start within 16 clocks of each other.

A disparity of 0 means no match and is not counted. Every other pixel at column x and line y of stripe N adds one
to the bin at map column 15N + x/32 (integer division) and at the map row equal to its disparity. The bin keeps a
count, which saturates at 1023, and the smallest and largest line that it counted.

Frame accept
~~~~~~~~~~~~

A frame is kept only if it is accepted at its ``sof``. The design holds one accept flag for all four stripes,
shown as STATUS.ACCEPT, and a ``sof`` at the pins sees the value that the flag has in the same clock.

The flag opens (rises) in the clock after one in which all of the following hold:

* CONTROL.ENABLE is 1,
* all four partitions have ended their clear sweep,
* no partition is in a frame or holds one for readout,
* no ``sof`` arrived on any stripe in that clock or in the 16 clocks before it.

While the flag is open, the first ``sof`` on any stripe starts a window. The flag stays 1 in the 16 clocks after that
``sof``'s clock and falls in the 17th, whatever ENABLE does meanwhile. The other stripes' ``sof`` of the same frame
arrive within the window and see 1 too, so all four ``sof`` of one frame get the same outcome. If ENABLE is 0 while
the flag is open and no window runs, the flag falls in the next clock, unless a ``sof`` in that clock starts a
window. Once closed, the flag stays 0 until the readout has cleared every partition's frame and the conditions above
hold again.

A ``sof`` that finds the flag at 0 drops that stripe's frame and adds 1 to OVERRUN_COUNT. Each partition counts its
own dropped ``sof``, so a frame that is dropped on all four stripes adds 4. After a dropped ``sof`` every pixel of
that stripe is dropped until the next ``sof``. In a frame that was taken, a ``sof`` that arrives more than 16 clocks
after the frame's first ``sof`` is dropped in this way, and its stripe reads as zero in the frame's list.

A stripe whose first pixel of a frame carries no ``sof`` does not take that frame. Its part of the map reads as zero
and the list is marked with STATUS.FRAME_ERROR, because its partition holds no frame at the readout start. The flag
stays closed until the readout has cleared the frame, so that partition cannot open the next frame while the others
still hold this one.

A readout starts only when the previous list is complete, and the flag is 0 from 17 clocks after a frame's first
``sof`` until the readout of that frame has cleared its last bin. For every frame to be kept, the vertical blank
(from the frame's last pixel to the next ``sof``) must therefore be at least 1,024 + 7,680/LANES clocks, and 4,096
clocks more after a frame that ends by time-out. LANES is read from CONFIG.

Framing errors
~~~~~~~~~~~~~~

Each partition counts the columns and lines of its stripe itself, so that one bad line costs at most its own frame.
The rules below apply to each stripe on its own, and a frame in progress on it is said to be open. Every error
event adds 1 to ERROR_COUNT and marks the frame's list with STATUS.FRAME_ERROR.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - At the pins
     - Effect
     - Counted
   * - The pixel at column 479 has no ``eol``
     - The pixel is counted and the line ends there.
     - error
   * - A pixel with ``eol`` at a column other than 479 (short line)
     - The pixel is counted, the line ends there, and the next pixel is column 0 of the next line.
     - error
   * - More than 480 pixels before ``eol`` (long line)
     - The line ends after column 479 (missing ``eol``). The extra pixels are counted as the start of the next line,
       whose late ``eol`` then ends it early.
     - error, and one more at the late ``eol``
   * - A ``sof`` while the frame is open
     - The frame ends at once and its bins are read out. The pixel with ``sof`` is dropped, and so is the rest of
       the new frame on that stripe.
     - error
   * - No valid pixel for 4,096 consecutive clocks while the frame is open
     - The frame ends (time-out) and its bins are read out.
     - error
   * - The first pixel of a frame has no ``sof``
     - The whole frame is dropped on that stripe. Its part of the map reads as zero and the list is marked with
       FRAME_ERROR. If every stripe misses its ``sof``, no list is sent.
     - nothing
   * - Any pixel between a frame's end and the end of its readout
     - Dropped. A ``sof`` among them drops its frame.
     - overrun for a ``sof``

A frame ends normally when its line 1079 ends, whether by column 479 or by an early ``eol``. Pixels after the
frame's end are dropped without an event, except a ``sof`` as the last row of the table says.

Pixels are also dropped, without an event, during reset and during the clear sweep that follows it (see `Reset`_).


Obstacle stream
---------------

Handshake
~~~~~~~~~

A record is transferred at a rising edge of ``clk`` where ``obs_valid`` and ``obs_ready`` are both high. While
``obs_valid`` is high and ``obs_ready`` low, ``obs_data`` and ``obs_last`` hold. ``obs_valid`` never waits for
``obs_ready``. Only a reset withdraws a record that is not yet transferred.

Record format
~~~~~~~~~~~~~

Each record describes one blob, an 8-connected set of foreground cells of the 60 x 128 map. Map column C covers
image columns 32C to 32C + 31 and map row d is disparity d.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - [63:58]
     - ``col_min``
     - smallest map column of the blob (0 to 59)
   * - [57:52]
     - ``col_max``
     - largest map column
   * - [51:45]
     - ``disp_min``
     - smallest map row (disparity, 0 to 127)
   * - [44:38]
     - ``disp_max``
     - largest map row
   * - [37:27]
     - ``row_top``
     - smallest top line among the blob's bins (image line, 0 to 1079)
   * - [26:16]
     - ``row_bottom``
     - largest bottom line among the blob's bins
   * - [15:0]
     - ``mass``
     - sum of the cells' excess, saturating at 65535

The excess of a cell is its count minus the ground of its map row, floored at 0. The cell is foreground if the
excess is above the threshold of its map row. Ground and threshold come from the table (see `Ground and threshold
table`_). An empty bin is never foreground.

Order and the end of a list
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame's records form its list. A blob is closed at the end of the first map row without a cell of it, or after
map row 127, and records leave in non-decreasing ``disp_max``. Records with equal ``disp_max`` may leave in any
order. ``obs_last`` is high on the last record of the list and low on every other. A frame without a blob sends
nothing.

The list is complete in the clock in which the record with ``obs_last`` is transferred or, for an empty list, in
the clock after the last closure ends. An empty list's completion is not seen at the ports, and LIST_LATENCY gives
that clock. FRAME_COUNT, RECORD_COUNT, LIST_LATENCY and STATUS.FRAME_ERROR take their new values, and
STATUS.LIST_BUSY falls, two clocks after the clock in which the list is complete. A read whose request begins in the
clock after the list is complete therefore returns the new values, and one that begins earlier returns the old
ones.

List latency
~~~~~~~~~~~~

With ``obs_ready`` high, the list of a frame is complete within 1,024 + 7,680/LANES clocks of the frame's last
pixel, which is the last valid pixel of the frame on any stripe at the pins. For a frame that a ``sof`` ends, the
time counts from that ``sof``. This holds for every map and whatever the stripes send after the frame's end. A frame
that ends by time-out is complete within 4,096 clocks more. Each clock in which a record waits with ``obs_ready``
low can delay the list.


Register port
-------------

Protocol
~~~~~~~~

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and holds all of them
until ``reg_ack``. The transfer completes in the clock in which ``reg_req`` and ``reg_ack`` are both high.
``reg_ack`` is high for one clock and never in two clocks in a row. ``reg_rdata`` carries the read data in a read's
acknowledge clock and is 0 in every other clock, a write's acknowledge included. In the clock after an acknowledge
the master may drop ``reg_req`` or present its next request.

Every address holds one 32-bit register. An access to a register other than TABLE is acknowledged at most 2 clocks
after the first clock of its request. A TABLE read is acknowledged at most 4 clocks after the first clock of its
request and a TABLE write at most 2, each one clock later when it meets the pipeline's read of the table. Writes to
read-only registers and accesses to unused addresses are acknowledged, writes are ignored and reads return 0.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 16 42

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - CONTROL
     - RW
     - 0x00000000
     - control bits
   * - 0x01
     - STATUS
     - RO
     - 0x00000000
     - state of the partitions, readout and list
   * - 0x02
     - FRAME_COUNT
     - RO
     - 0
     - lists completed since reset or CLEAR_COUNTS
   * - 0x03
     - RECORD_COUNT
     - RO
     - 0
     - records sent in the last completed list
   * - 0x04
     - LIST_LATENCY
     - RO
     - 0
     - clocks from the first clock of STATUS.READOUT to the clock in which the list is complete, both counted,
       last completed list
   * - 0x05
     - OVERRUN_COUNT
     - RO
     - 0
     - dropped ``sof``, summed over the four partitions
   * - 0x06
     - ERROR_COUNT
     - RO
     - 0
     - framing error events, summed over the four partitions
   * - 0x07
     - CONFIG
     - RO
     - LANES
     - build options
   * - 0x08 to 0x7F
     -
     - none
     - 0
     - unused
   * - 0x80 + d
     - TABLE[d]
     - RW
     - not reset
     - ground and threshold of map row d, d = 0 to 127

The counters are 32 bits wide. OVERRUN_COUNT and ERROR_COUNT saturate at 0xFFFFFFFF, and FRAME_COUNT wraps to 0.
Events of several partitions in one clock are all counted. A read whose request begins 2 or more clocks after the
clock of an overrun or error event at the pins (the ``sof`` or pixel that causes it, or the 4,096th clock without a
pixel for a time-out) returns it in OVERRUN_COUNT or ERROR_COUNT. A read that begins earlier returns the old value.
The registers that change when a list completes are covered under `Order and the end of a list`_.

.. list-table:: CONTROL (0x00)
   :header-rows: 1
   :widths: 12 22 12 54

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [0]
     - ENABLE
     - 0
     - 1 lets the accept flag open (see `Frame accept`_).
   * - [1]
     - CLEAR_COUNTS
     - 0
     - Writing 1 sets FRAME_COUNT, OVERRUN_COUNT and ERROR_COUNT to 0. An event in the same clock is not counted.
       Reads 0.
   * - [31:2]
     -
     - 0
     - reads 0

.. list-table:: STATUS (0x01)
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [0]
     - READY
     - all four partitions have ended their clear sweep
   * - [1]
     - READOUT
     - a readout is in progress, from its start until the answer to its last request
   * - [2]
     - LIST_BUSY
     - from readout start until the list is complete
   * - [3]
     - FRAME_ERROR
     - the last completed list had a framing error event in any partition from the readout start before its own
       (or from reset) up to its own readout start, or a partition was not holding a frame at its readout start.
       The bit changes when a list completes.
   * - [4]
     - ACCEPT
     - the frame accept flag (see `Frame accept`_)
   * - [11:8]
     - READY_N
     - clear sweep ended, one bit per partition (bit 8 is ``u_histogram_0``)
   * - [15:12]
     - DONE_N
     - one bit per partition, set at most 8 clocks after the partition's frame ends at the pins, and cleared
       when the readout has cleared that partition's last word
   * - other
     -
     - 0

Every STATUS bit is 0 in reset. READY and READY_N rise when the clear sweep ends, at the 514th rising edge of
``clk`` after ``rst_n`` rises, or the 515th where a synchronizer takes three edges. In ``test_mode``, where each
region takes its reset straight from ``rst_n``, they rise at the 512th rising edge of ``test_clk``. With ENABLE
still 0, STATUS then reads 0x00000F01.

.. list-table:: CONFIG (0x07)
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - LANES
     - map cells labeled per clock (2 in this build, 2 to 4 allowed)
   * - other
     -
     - 0

Ground and threshold table
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: TABLE[d] (0x80 + d)
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - GROUND
     - count subtracted from every cell of map row d
   * - [31:16]
     - THRESHOLD
     - a cell is foreground if its excess is above this value

TABLE sits in an SRAM that is neither reset nor cleared. After power-up its contents are unknown, so you must write
all 128 entries before the first frame. A reset keeps them. Refit the table between readouts, while
STATUS.LIST_BUSY is 0.


Reset
-----

``rst_n`` resets the whole design. It is asserted asynchronously and released through a two-flop synchronizer in
each of the five regions (the four partitions and the top's own logic), so a region leaves reset at the second or
third rising edge of ``clk`` after ``rst_n`` rises, and two regions may leave it one clock apart. While a region is
in reset, no port behind it accepts a transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port or unit
     - In reset
     - After release
   * - Stripes
     - Pixels are dropped without an event.
     - Pixels are dropped while the partition clears its banks (512 clocks, READY_N low). A frame is kept only from
       a ``sof`` that finds the accept flag at 1, which needs ENABLE to be written 1 again.
   * - Obstacle stream
     - ``obs_valid`` and ``obs_last`` are low. A record on offer is withdrawn.
     - ``obs_valid`` stays low until a record of a new list exists.
   * - Register port
     - ``reg_ack`` and ``reg_rdata`` are 0, and no request is taken.
     - A held request is served as a new one, from the first clock after release.
   * - Registers
     - CONTROL and all counters go to 0, and STATUS to 0.
     - Counting starts again from 0.
   * - Table
     - Contents kept.
     - Contents kept.

A frame cut by reset is lost, and so is the list of a frame whose readout or output was under way. No record of a
lost list appears after release, so a receiver discards a list that ended without ``obs_last``.


Scan
----

The design has 20 scan chains, four in each region. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Chains 0
to 15 belong to partition ``u_histogram_k`` with k = n / 4, and chains 16 to 19 to the top's own logic, which is
region 4. Set ``test_mode`` to 1 and hold ``rst_n`` high. ``scan_en`` high selects shift, and low selects capture.

In shift, region k takes only the ``test_clk`` edges k, k + 5, k + 10 and so on, counted from the first rising edge
with ``scan_en`` high as edge 0. One shift cycle is therefore five ``test_clk`` periods, in which every region shifts
exactly once. Change every ``scan_in`` once per shift cycle, after edge 5m + 4 and before edge 5m + 5, and strobe
every ``scan_out`` after edge 5m + 4. A chain of length L then returns each bit L shift cycles after it was applied.
In capture every region takes every edge. The functional outputs come from flip-flops that are on the chains, so in
shift they carry shifted data and must be ignored, ``obs_valid`` and ``reg_ack`` included.

The flow writes the chain definitions with their stagger order to ``chains.txt`` beside each level's database, and
the hand-off copies of both levels are kept in ``views/chains``, where sign-off compares them with the files just
built. Lines that begin with ``#`` are comments, the first of them saying that the file is generated. The top's file
then gives the stagger in one line, ``stagger slot 0 u_histogram_0 slot 1 u_histogram_1 slot 2 u_histogram_2 slot 3
u_histogram_3 slot 4 top``, the slots in the order of the ``test_clk`` edges. Each chain starts with a line
``chain N scan_in[N] scan_out[N] LENGTH region REGION slot K``, where REGION is ``u_histogram_k`` (slot k) or
``top`` (slot 4), followed by LENGTH lines that name its flip-flops in order from ``scan_in`` to ``scan_out``. The
partition's own file has the same form without the stagger line and the region and slot fields, because the top's
file gives each instance its slot.


Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one register, table word or frame. Where the order is
free, the table says so, and a test must accept every order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Register access to TABLE while the pipeline reads the table
     - The pipeline's read goes first and the access waits for it, within the times under `Protocol`_. The pipeline
       reads the table at most once per map row, so an access waits for at most one pipeline read. Both return the
       table as it was when they read it.
   * - TABLE write during a readout
     - Each map row uses the entry that the table holds when the pipeline reads it. Rows whose entry was read before
       the write use the old value and later rows the new one, so the value changes at most once within the list.
       Write the table while LIST_BUSY is 0 to get one value for a whole frame.
   * - Two TABLE writes to the halves of one table word
     - Each write changes only its own map row, because half-words are written through the macro's bit mask.
   * - A frame arrives during a readout
     - The frame is dropped on every stripe and each ``sof`` adds 1 to OVERRUN_COUNT. The frame being read out is
       not affected.
   * - A frame arrives while ENABLE is 0
     - Dropped as above and counted in OVERRUN_COUNT. A frame whose first ``sof`` found the flag open is kept and
       read out, even if ENABLE is written 0 within its window.
   * - ENABLE written 1 during a frame
     - The accept flag opens as described under `Frame accept`_. The frame in progress has passed its ``sof`` and is
       dropped, and the next frame is kept if the flag is open at its first ``sof``.
   * - Two stripes with skewed ``sof`` (up to 16 clocks)
     - Both ``sof`` see the same accept flag, so all four stripes keep the frame or all drop it. Latency counts from
       the last pixel on any stripe. A later ``sof`` is covered under `Frame accept`_.
   * - Records with equal ``disp_max``
     - The order among them is free. The order against records of other ``disp_max`` is fixed (non-decreasing).
   * - Register read of a counter in the clock it changes
     - The clock in which the read's request begins decides between the old and the new value, as given under
       `Register map`_ and `Order and the end of a list`_. The change is not lost.
   * - CLEAR_COUNTS and a counted event in the same clock
     - The counter reads 0 afterwards, and the event is not counted.
   * - Reset in mid-line
     - The frame is lost on every stripe. The next frame that meets the accept flag at 1 after release is counted
       from its ``sof`` like any other.
   * - Reset in mid-readout or during a record transfer
     - The list is lost and ``obs_valid`` falls with reset without a transfer. FRAME_COUNT is 0 after release.
       The banks are cleared by the sweep, so no count of the lost frame reaches a later one.
   * - Reset during a register access
     - The access is not acknowledged in reset, and the master keeps ``reg_req`` high. After release the access is
       served once. A TABLE write that reached the table before reset is written a second time with the same data,
       which leaves the same contents.
   * - Access in the first clock after reset ends
     - Served like any other and acknowledged within the times above. Registers read their reset values and STATUS
       shows READY low until the sweep ends.
   * - ``sof`` in the first clocks after reset ends
     - Dropped without an event, because the clear sweep is running. The rest of that frame is dropped too.


Partition ports
---------------

The partition ``disparity_histogram`` is hardened on its own and placed four times in the top, and only the top is
integrated into the chip. Its ports are listed here for completeness. They are on the partition's ``clk``, which
is the region clock that the top derives from ``clk`` or ``test_clk``. Functional inputs are registered at the
partition's pins, and outputs come straight from flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 36 8 10 46

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - region clock from the top's clock mux and gate
   * - ``rst_n``
     - in
     - 1
     - region reset, already synchronized by the top
   * - ``px_valid``, ``px_disparity``, ``px_sof``, ``px_eol``
     - in
     - 1, 7, 1, 1
     - stripe pixel
   * - ``hist_accept``
     - in
     - 1
     - frame accept flag, sampled with the pixel
   * - ``rd_req``, ``rd_addr``
     - in
     - 1, 9
     - readout request for word ``{d, g}``
   * - ``rd_valid``, ``rd_data``
     - out
     - 1, 128
     - readout answer, 4 clocks after the request, ``{bank3, bank2, bank1, bank0}``
   * - ``hist_ready``
     - out
     - 1
     - clear sweep ended
   * - ``hist_busy``
     - out
     - 1
     - a frame is open or its last writes are in the pipeline
   * - ``hist_frame_done``
     - out
     - 1
     - a frame has ended and waits for readout
   * - ``hist_overrun``, ``hist_error``
     - out
     - 1, 1
     - one-clock pulse per dropped ``sof`` and per framing error event
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains, joined to the top's ``scan_in[4k+i]`` and ``scan_out[4k+i]`` by buffers only
