Labeling unit
=============

The labeling unit ``blob_labeler`` finds the 8-connected blobs of the 60 x 128 foreground map while the map is
read out, and hands over one 64-bit record per blob. It takes one beat of ``LANES`` cells per clock in raster
order (60 / ``LANES`` beats per map row), keeps the record of every live blob in flip-flops, and closes a blob at
the end of the first map row that has no cell of it. Records leave in non-decreasing ``disp_max``, at most one per
clock. ``LANES`` comes from ``obstacle_pkg`` and may be 2, 3 or 4.

A blob is named by a label. There are 128 labels (7 bits, ``LABELS`` in ``obstacle_pkg``), held in a union-find
merge table of flip-flops that is kept flat, so a look-up never follows a chain. The records sit in a file of 36
slots (``RECORD_SLOTS``, 40 at ``LANES`` = 4), and each slot in use names the label that owns it. At the end of
every map row a closure captures the labels whose blobs have ended and scans all 128 of them in eight clocks.

The unit was changed after RTL freeze. Its earlier form had 40 labels, each the index of its own record, and
closed one root per clock from a drain row of ``disp_max``. The requirements set a 128-label merge table that is
closed at each row end, with eight clocks per row for the closure, so the labels, the closure and the mapping from
labels to records were rebuilt as described here. The ports, the record order and the list latency are unchanged.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 25 8 12 55

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock of the top region, and its reset (asynchronous assertion)
   * - ``cell_valid``, ``cell_ready``
     - in, out
     - 1, 1
     - beat handshake; a beat transfers at a rising edge where both are high
   * - ``cell_fg``
     - in
     - LANES
     - foreground flag, lane i is column ``cell_col`` + i
   * - ``cell_excess``
     - in
     - 10 x LANES
     - excess of lane i at ``[10*i +: 10]``
   * - ``cell_top``, ``cell_bottom``
     - in
     - 11 x LANES
     - bin top and bottom image row of lane i at ``[11*i +: 11]``
   * - ``cell_row``, ``cell_col``
     - in
     - 7, 6
     - map row d and the column of lane 0
   * - ``cell_row_last``, ``cell_frame_last``
     - in
     - 1, 1
     - the beat holds column 59; the beat is the last one of row 127
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - out, in, out
     - 1, 1, 64
     - closed-blob records, valid/ready
   * - ``list_end``
     - out
     - 1
     - one-clock pulse once the final closure has ended and every record of the frame has been handed over

``cell_ready``, ``rec_valid``, ``rec_data`` and ``list_end`` come straight from flip-flops. ``cell_ready`` and
``rec_valid`` are low while ``rst_n`` is asserted, and ``cell_ready`` rises at the first clock edge after the
release. ``rec_valid`` never falls and ``rec_data`` never changes without a transfer. The record has the layout of
the specification, ``{col_min, col_max, disp_min, disp_max, row_top, row_bottom, mass}``, with the mass saturating
at 65535.

Beats must arrive in raster order, every row complete. After it has taken the beat with ``cell_frame_last``, the
unit holds ``cell_ready`` low until the clock after ``list_end``, so no beat of the next frame can mix with the
closure of the last one.


Pipeline
--------

The table gives the clocks of one beat. Clock L is the clock in which the beat is labeled.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Clock
     - Work
   * - transfer
     - The beat's runs and its labeled neighbours are found from the foreground bits (a foreground line of 60 bits
       shifts with every transfer) and stored with the beat in a two-entry buffer.
   * - L
     - The head beat is labeled if the allocator holds enough label and slot pairs for its new blobs. The window
       (the cell to the left, and the cells above columns c-1 to c+LANES) is read from the line buffer, runs are
       joined into classes, each class gets its smallest label as root, and the line is shifted by ``LANES``. New
       labels become roots at the end of the clock. One record update per class goes to an update engine.
   * - L+1
     - The labels that the beat retired are found from its registered classes, and every older entry of the line
       is renamed. Each engine finds the record slot of its update's label among the slot owners, and the row flag
       of that label is set.
   * - L+2
     - The unions reach the merge table, where each retired label leaves the root state at the end of the clock.
       Each engine decides whether a waiting fold joins its update or runs alone.
   * - L+3
     - The unions reach the slot table, which gives each retired slot its fold target. The engines read the target
       records, forwarding a record that is written in the same clock, and add a joined fold to the update.
   * - L+4
     - The engines merge and write the records.

The union of a beat is applied to the window and to the ``LANES`` entries that enter the window next in clock L
itself, and to the rest of the line at the end of clock L+1. The next beat, labeled in L+1, therefore sees only
current roots.


Merge table
-----------

The merge table ``label_merge_table`` holds one entry per label in flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Field
     - Bits
     - Meaning
   * - state
     - 4 flags
     - ``reserved``, ``root``, ``retired`` or ``closed``; none of them set means free
   * - ``seen``
     - 2
     - the label has a cell in the current even row, in the current odd row
   * - ``retire_age``
     - 2
     - row ends counted since the label was retired, up to 2
   * - ``folded``
     - 1
     - the slot of a retired label has been folded into its root's slot

The table is kept flat by renaming rather than by parent entries. The line buffer holds only roots, because every
union renames each line entry that holds the retired label in the clock after the union. A retired label's slot
carries its fold target, which is a slot held by a root, and every union of roots a < b renames each fold target
that points to the slot of b to the slot of a.

The mapping from labels to slots is kept on the slot side. Each of the 36 slots has a 7-bit owner, written when the
slot is reserved together with its label, and a held flag, which is set while the owner is reserved or a root. A
label is looked up by comparing it with the owners of the held slots. No two held slots have the same owner, so a
look-up finds one slot, in one clock and without a chain. Compared with a slot pointer in each of the 128 entries,
this costs 252 flip-flops instead of 768.

Label states
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - State
     - Meaning
     - Leaves when
   * - free
     - may be reserved
     - the allocator reserves it with a free slot
   * - reserved
     - held by the allocator for the next new blob, with its slot
     - a beat takes it for a new run (root)
   * - root
     - a live blob; its slot holds the record and it may still take cells
     - a union retires it (retired), or a row-end closure closes it (closed)
   * - retired
     - merged into another root; its slot waits to be folded into the root's slot
     - freed at the second row end after the union, once its slot has been folded
   * - closed
     - its blob has ended; the record waits in its slot for the output
     - freed in the clock after its record has been read out of the file

Allocation
~~~~~~~~~~

The allocator holds label and slot pairs in reserve, which it refills every clock from two candidate pairs: the
lowest and the highest free label, each with the lowest and the highest free slot. The candidates are found one
clock ahead from the registered states, leaving out that clock's two candidates whether or not they are taken,
because a search over 128 labels is a carry chain that does not fit in the clock behind the labeling decisions. A
label or slot freed in one clock can therefore be reserved from the next but one, and a candidate that was not taken
from the next but two. With one free slot left, the allocator offers it every other clock. A beat needs a new label for each run that has no labeled neighbour, so at most two
(``LANES`` of 3 or 4) or one (``LANES`` of 2, where a beat holds one run at most), and the allocator holds that
many pairs. A beat that needs more pairs than the allocator holds waits at the
head of the buffer. Labels never run short (see `Labels in use`_), so in practice the wait is for a free slot.

A taken label becomes a root with the row flag of its beat's row set in the same clock, so a closure that captures
in the next clock already sees it as a blob of the new row.

Unions
~~~~~~

The runs of a beat that share a labeled neighbour, or whose neighbours carry the same label, form one class. The
smallest label of a class is its root (a union of roots a < b keeps a), and every other label of the class is
retired. A beat touches at most three distinct roots, because the cells above columns c-1 to c+``LANES`` hold at
most three runs and the cell to the left joins the run above it. A beat therefore retires at most two labels, and
when it retires two they go to the same root.

A retired label's record stays in its slot until a fold reads it and adds it into the root's slot. A union costs no
record access in the labeling clock.


Row-end closure
---------------

A blob has ended when its root has no cell in the row just completed. The closure finds these roots at each row end
from the merge table alone and hands their slots to the output.

Capture
~~~~~~~

Let row d's last beat be labeled in clock L. The unions of that beat go into the merge table in clock L+2, and in
that clock the closure captures the 128-bit vector of closed roots::

   closed = root & ~retiring & ~seen[even] & ~seen[odd]

where ``retiring`` holds the labels that the unions of the same clock retire. It also clears the row flags of row
d's parity. The flags of the other parity hold only cells of row d+1 labeled so far, so a root that has a cell in
row d or a label allocated in row d+1 is never in the vector. A root in the vector has no cell in row d, is in no
window of row d+1, and so takes no cell and no union afterwards.

Scan
~~~~

The scan works only from the captured vector, 16 labels per clock over the eight clocks after the capture. In clock
L+3+g it takes labels 16g to 16g+15 (g = 0 to 7). Each label set in the vector is moved to the closed state, and in
the same clock the slot table marks closed every held slot whose owner is one of them. The closure of row d has
ended at the end of clock L+10, when labels 112 to 127 have been taken.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Rule
   * - 16 or more roots close at once
     - Each scan clock moves up to 16 labels and closes up to 16 slots, so 30 roots take the usual eight clocks.
       The records then leave at one per clock, from the clock after the first slot is closed.
   * - A label is allocated during the scan
     - It is not in the vector, so it is never closed by this scan.
   * - A union retires a label during the scan
     - It has a cell in row d or d+1, so it is not in the vector.
   * - A row is shorter than the closure
     - Cannot happen at ``LANES`` 2 to 4. A row has at least 60 / ``LANES`` beats at one per clock (15 at
       ``LANES`` = 4, where the readout makes it 16), and the closure needs nine clocks from its capture to its
       last scan clock.
   * - The next row end comes before the scan has ended
     - Cannot happen either, for the same reason, so every row end is captured in its own clock and the first beat
       of row d+2 always comes after the capture of row d, which it must, because it sets row d's flags again. An
       assertion in the merge table checks in simulation that no row end meets a running scan. A wider unit with
       rows shorter than nine clocks would need the capture to wait and the first beat of row d+2 to wait for it.

Final closure
~~~~~~~~~~~~~

After the closure of row 127 has ended, one more closure runs with every row flag treated as clear: it captures
every root and scans it like a row end. The final capture also clears the valid flags of the line buffer and counts
as the second row end for every retired label. When the last beat of row 127 is labeled in clock L, the final
capture is in clock L+11 and the final closure has ended at the end of clock L+19.

Output order
~~~~~~~~~~~~

A root closed at the end of row d has its last cell in row d-1, so every closure closes blobs of one ``disp_max``.
The closure reads the records out through its own port of the record file from a drain row r, which starts at 0 for
each frame:

* It picks the closed slot with the lowest number whose record has ``disp_max`` equal to r, one per clock.
* When no closed slot has ``disp_max`` equal to r and the closure of row r+1 has ended (or the final closure has),
  r advances by one.

A picked slot is marked draining and is released when its record is read into ``rec_data``. Only one slot is
picked at a time, and the next pick comes in the clock in which the picked record is read, so records are read in
pick order. Records therefore leave in non-decreasing ``disp_max``, and records that wait for ``rec_ready`` across
row ends keep their order.

The closure picks no closed record from the clock in which a union is found until the fold of the retired slot has
been written, because the fold may still add to a closed root. That covers a union on its way to the slot table, a
retired slot that is not yet ready or not yet picked, a fold that is being read or waits for an engine, and a fold
in an engine's last two stages.


Label freeing
-------------

A label is freed only when nothing refers to it: no valid line entry, no merge table or slot table entry, no
record slot and no update in flight.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Label
     - Freed
   * - closed root
     - in the clock after its record has been read from its slot into ``rec_data``; the slot is then free too
   * - retired by a union
     - at the second row-end capture counted from its union, where a capture in the clock in which the union goes
       into the merge table counts, or later when its slot is folded then; after the final capture, once its slot
       is folded
   * - reserved
     - never freed, it is taken by a later beat or kept for the next frame

A closed label is in no line entry, because its last cell is in row d-1 and the line holds only rows d and d+1 by
the time it is captured. A retired label leaves the line in the clock after its union, and its slot's fold target
points to the root, not to the label. Its slot table entry names it as the owner until the fold releases the slot,
which is why it is not freed before the fold.

Folds
~~~~~

A retired slot becomes ready to fold two clocks after the slot table has retired it. By then every update issued
to it before the union, and every fold joined into it, has been written. The closure picks the lowest ready slot,
reads its record through its own port in the next clock and releases the slot. Folds are picked ahead of closed
records, at most one per clock, and a fold is picked only when the fold register is free or is being taken. The fold
then waits in that register for an engine:

* It joins an engine's update of the same slot at stage L+2 of that update.
* Otherwise it runs alone in engine 1 when engine 1 has no update in that clock and engine 0 has no update of the
  same slot.

A fold waiting in the register follows every union that retires its target.


Record slots and updates
------------------------

The record file ``label_record_file`` holds 36 records of 64 bits in flip-flops. Two update engines write it, each
with a read port of its own, and the closure reads it through a third port. The slot table ``label_slot_table``
keeps, for each slot, its state (held by a reserved or root label, retired, closed or draining), its fold target and
its owner label. It also finds the slots of the labels that a union retires, by their owners, in clock L+3.

* Each engine takes one class update per clock. Two runs of one class that end in the same beat are combined into
  one update, so two engines cover the densest beat (for example lanes 0 and 2 of the dense streak map).
* An engine looks up the slot in its first stage, decides the fold join in its second, reads and forwards in its
  third, and merges and writes in its fourth. Every stage starts from registers, so the join decision drives only a
  few flags and no 64-bit select.
* An update for a new blob writes the segment without reading.

The engines never write the same slot in one clock. The two updates of a beat go to different roots, and a fold
runs alone only when the other engine does not write its slot.


Sizes
-----

Live roots
~~~~~~~~~~

After any beat of row d, every root that is neither closed nor retired has a cell in row d-1 or a cell in row d
left of the beat's end. Choose one such cell per root, in row d when the root has one there, else in row d-1. Two
chosen cells of different roots are never in the same or adjacent columns:

* Two cells of one row in adjacent columns are joined when the second is labeled.
* A cell of row d and a cell of row d-1 in adjacent columns are 8-connected, and the row-d cell was labeled with
  the row-d-1 cell in its window, so the two have one root.

60 columns hold at most 30 columns that are pairwise two apart, so at most 30 roots that are not yet captured as
closed are live at any beat boundary. Roots of row d-2 that the capture of row d-1 has taken stay in the root state
until their scan clock, up to eight clocks into row d, and can add to that figure. They close without any further
beat, so they never hold up the file. The same argument gives at most 30 new blobs in two consecutive rows. It also
bounds the labels that take part in the unions of one row r: they are roots with a cell in row r-1 or labels new in
row r, at most 30, of which every union keeps one, so a row retires at most 29 labels.

Record slots
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Holder
     - Slots
   * - live roots, not captured as closed
     - 30
   * - reserved by the allocator
     - 2
   * - new blobs of the waiting beat
     - 2
   * - one slot retired, draining or closed, so that the file can always move on
     - 1
   * - at least
     - 35

The file has 36 slots, one more than the sum above, and 40 at ``LANES`` = 4, where 36 slots make the alternate-row
singleton map miss the list latency bound. When no slot is free the head beat waits. The waiting beat allocates
nothing, the engines are then idle, captured roots close within eight clocks, and folds and closures free slots
through their ports, so the file always moves on as long as ``rec_ready`` comes back. Closed records that cannot
leave (``rec_ready`` low) stay in the file, and labeling goes on until the file is full.

Labels in use
~~~~~~~~~~~~~

A label in use either holds a slot (reserved, root, closed, or retired before its fold) or is retired with its slot
folded and waits for its second row end. A capture counts for a retired label when its union goes into the merge
table in the capture clock or before it. The unions of the beats of row k go into the table from the clock after
the capture of row k-1 to the capture clock of row k, so a label retired by a union of row k-1 or earlier is freed
by the capture of row k at the latest. Between the captures of rows k and k+1 only the unions of rows k and k+1
still hold labels, at most 29 each, and at most 36 labels hold a slot, one per slot. At most 36 + 58 = 94 labels
are therefore in use (98 with the 40 slots of ``LANES`` = 4), against 128.

Both terms are driven high by different maps. The slot term reaches 36 when records cannot leave, as in the
1,920-blob map with ``obs_ready`` low for long stretches. The retired term reaches 29 in the spine map, where
teeth on every other column merge into a spine each third row. The highest count is reached by the two together:
a spine in columns 0 to 29 with one-cell blobs on alternate rows in columns 32 to 59 and ``obs_ready`` low until the
file is full, which can hold 36 slots and the 14 labels retired by the last spine row at once, 50 labels.

Reuse within one row
~~~~~~~~~~~~~~~~~~~~

A label can be freed and reserved again inside one row. A closed label is freed while the next row is labeled, and
the allocator takes the lowest or the highest free label, so the same label number often names a blob of row d-1 and a new blob of
row d+1. That is safe, because the old blob's record has left, its slot has been released and no line entry holds
the old label. The new root has its own slot, written without reading by its first update.


Stall rules
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Effect
   * - the allocator holds fewer label and slot pairs than the head beat needs
     - the head beat waits; ``cell_ready`` falls when the second buffer entry is full
   * - ``rec_ready`` low
     - the closed record stays in ``rec_data``; further closed records stay in the file
   * - a fold is pending or in an engine
     - no closed record is picked
   * - no closed slot ends on the drain row, and the closure of the next row has not ended
     - the drain row waits
   * - the beat with ``cell_frame_last`` has been taken
     - ``cell_ready`` stays low until the clock after ``list_end``

No other condition holds up a beat. Unions, folds and closures never stop the labeling.


Latency
-------

The table gives the end of a frame, with clock L the clock in which the last beat of row 127 is labeled and
``rec_ready`` high. Every row end runs the same capture and scan. The eight scan clocks are the closure's budget per
map row, and the capture clock overlaps the first beats of the next row.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Clock
     - Step
   * - L+2
     - capture of row 127, while the unions of its last beat go into the merge table
   * - L+3 to L+10
     - scan of row 127; its closed slots can be picked from the clock after they are marked
   * - L+11
     - final capture
   * - L+12 to L+19
     - final scan; the final closure has ended at the end of L+19
   * - L+13
     - earliest pick of a record closed by the final closure, which is read out of its slot in L+14
   * - L+21
     - ``list_end`` for a frame without a record left to send after L+19
   * - P+3
     - ``list_end`` when the last record is picked in clock P and P+3 is after L+21

A map without a blob, or with its last blob closed by L+19, raises ``list_end`` in L+21. The dense streak map closes
30 blobs in the final closure, whose records are picked from L+13 to L+42, so ``list_end`` comes in L+45.

The worst maps for the whole list latency are the ones that make labeling wait for record slots. The
alternate-row singleton map closes 30 blobs at every other row end, and the next row allocates 30 new ones while the
closed records leave at one per clock, so the 36 slots run short and the allocator waits in part of every other
row. At ``LANES`` 2 a beat takes one new label at most, as fast as the output frees slots, and the map does not
wait. Each clock that the pick-to-reuse loop takes costs about one clock per pair of rows, 64 clocks per frame. The
figures that the bench measures are in the specification's latency budget.


Verification
------------

The testbench compares each frame's records with the reference model as a multiset and checks the
``disp_max`` order. The maps that exercise the rules of this chapter are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Map
     - Rule exercised
   * - alternate-row singleton map
     - 30 roots closed by one scan, slot file full, records at one per clock while labeling goes on
   * - dense streak map
     - two updates per beat, 30 records at the final closure
   * - spine of new blobs merged every third row
     - two unions per beat, folds, retired labels freed at the second row end
   * - U, H and inverted-U shapes at every lane offset
     - runs joined through equal labels, two runs of one class in one beat
   * - new blob in the first beat of every row
     - a label allocated during a scan is never closed by it
   * - blob touching row 127, empty map, single early blob
     - final closure and ``list_end``
   * - ``rec_ready`` low for long stretches, at random and across row ends
     - closed records held in their slots in order, no record picked twice
   * - one-cell blobs on even columns of row 126 and one cell at column 59 of row 127 (planned)
     - ``list_end`` only after the last record of the row-127 closure

Observation points
~~~~~~~~~~~~~~~~~~

A testbench can check label reuse and count the labels in use from the signals below, all under ``u_labeler``.
Every one is a flip-flop or a plain decode of flip-flops, valid in every clock after reset.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Signal
     - Meaning
   * - ``u_table.in_use[127:0]``
     - label is reserved, root, retired or closed; the count of set bits is the number of labels in use
   * - ``u_table.allocate[127:0]``
     - label is reserved in this clock (at most two bits); it was free before the clock
   * - ``u_table.reserved``, ``u_table.root``, ``u_table.retired``, ``u_table.closed``
     - the four state flags of every label
   * - ``u_line.entry[59:0]``, ``u_line.entry_valid[59:0]``
     - labels of the line buffer; an entry refers to its label only while its valid flag is set
   * - ``u_slots.owner[35:0]``, ``u_slots.slot_free[35:0]``, ``u_slots.held[35:0]``
     - owner label of each slot (7 bits); a slot refers to its owner while it is not free, and a held slot is the
       one that a look-up of its owner finds
   * - ``u_engine0.issue_valid``, ``u_engine0.issue_label``, and the same in ``u_engine1``
     - label of an update in its first engine stage

The rule to assert is that when ``u_table.allocate[x]`` is set, no set ``u_line.entry_valid`` entry holds x, no
slot that is not free has x as its owner, and no engine's first stage holds x. The labels in use must never exceed
94, or 98 at ``LANES`` = 4.
