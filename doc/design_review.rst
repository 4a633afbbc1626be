Design review
=============

The plan was reviewed before design work by working concrete cases through it, and fixed. A second reading of the
fixed plan against the requirements found four more cases (11 to 14). Neither review ran anything, so the last column
names the run or script that checks each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Thirty one-column streaks through all 128 map rows need about 7,680 accesses of a single-port blob table,
       2.6 times the 2,944-clock bound at LANES 4.
     - serious
     - Live blob records are kept in flip-flops, so runs, unions and closures need no macro access. The 256x64 macro
       became the queue of closed records.
     - ``+test=dense`` (streak map, alternate-row singleton map), ``+test=workload``
   * - 2
     - At LANES 8 the bound is 1,984 clocks, but 16 readout transfers per map row take 2,048, and a 7.5-clock row is
       shorter than its 8-clock closure.
     - serious
     - LANES is set within 2 to 4, for the reason given in the latency budget. A cell count far below the estimate
       at LANES 4 reopens the plan.
     - ``runs/synthesis_lanes.rst`` (top 36,915, 36,081 and 36,390 cells at LANES 2, 3 and 4)
   * - 3
     - A spine down map column 0 that absorbs 29 new labels every third row uses up the 128 labels by row 12.
       Separately, a closed label that is freed at once is reused in the next row and overwrites its unsent record.
     - serious
     - A closed root's label is freed after its record has left the live record file, and a label retired by a
       union once its record has been folded into its root. The unit first had 40 labels; it now has the
       requirements' 128, with the freeing rules of the labeling chapter (see the section below).
     - ``+test=dense`` (densest label pattern), ``+test=backpressure`` (``obs_ready`` low across row ends),
       ``+test=labels``, and the label watch of ``tb/run_bench.sh``, which asserts at every allocation that no line
       entry, slot or engine stage still holds the label and bounds the labels in use (peak 49 of 94)
   * - 4
     - Label 50 is allocated in the first beat of row 41 before the closure of row 40 reaches it, so it is closed and
       freed while in use.
     - serious
     - The closure picks roots by their last row: a root whose ``disp_max`` is r is closed only once row r+1 is
       complete, and a label allocated during a later row always has a larger ``disp_max``.
     - ``+test=shapes`` (new labels in the first beat of every row)
   * - 5
     - A blob with cells in row 127 never closes. A frame whose only blob closes at row 36 sends it at once with
       ``obs_last`` low, and nothing later carries ``obs_last``.
     - serious
     - A final closure follows row 127, and the output holds back the newest record until the next one exists or the
       final closure has ended.
     - ``+test=shapes`` (blob touching row 127, single early blob, empty frame)
   * - 6
     - A reset during the readout of row 40 leaves rows 40 to 127 holding counts that the next frame adds to, and
       power-up starts from random bank contents.
     - serious
     - After every reset release each partition clears all 512 words of its banks and drops pixels until the sweep
       has ended and a ``sof`` arrives. The top waits for all four partitions.
     - ``+test=reset``, ``gatesim`` from random starts
   * - 7
     - A missing ``eol`` on line 700 of stripe 2 runs its column count past 479 and leaves partition 2 a line short,
       and the other partitions drop the whole next frame while the top waits.
     - serious
     - The partition ends a line after 480 pixels itself and counts a misplaced ``eol`` as an error. A frame ends
       after 1,080 lines, and a ``sof`` ends an incomplete frame with an error.
     - ``+test=framing``
   * - 8
     - In a U-shaped blob, a union of roots 1 and 2 and a run update of root 1 overlap in the single-port table, and
       the later write carries a stale copy.
     - serious
     - Removed with finding 1. Two runs of one root that end in the same clock are combined before the write.
     - ``+test=shapes`` (U, H and inverted U at every lane offset)
   * - 9
     - The banks are 0.60 mm\ :sup:`2` of a 1.1 mm\ :sup:`2` core. Counted with macros the partition reads 75 to 80%,
       and 56% counted that way leaves the cells under 30% density.
     - minor
     - Utilization is counted as cell area over the rows left beside and between the banks, with the reason stated,
       and both figures are reported.
     - ``scripts/check_floorplan.py``
   * - 10
     - A 0 shifted into a reset synchronizer's last stage resets its region in the middle of a shift.
     - minor
     - In ``test_mode`` each region's reset is ``rst_n`` through a multiplexer after the synchronizer. No chain ends on
       a synchronizer's first stage.
     - scan shift simulation through every chain (``scripts/scan_shift.py``), ``crossings`` in ``capture`` and
       ``shift``
   * - 11
     - A stripe that loses one pixel never reaches its frame end. The next ``sof`` ends the frame inside the next
       frame's burst, the readout drops that frame, and nothing stops the partitions from spoiling every later frame
       until reset.
     - serious
     - An early ``eol`` ends the line, 4,096 clocks without a pixel end an incomplete frame so that its readout runs
       in the blank, and after a dropped ``sof`` every pixel is dropped until the next ``sof``.
     - ``+test=framing``, ``+test=overrun``
   * - 12
     - Partitions accept frames on their own, so one list can mix two frames, when a readout stalls near row 127
       while a new ``sof`` arrives or when the reset synchronizers release one clock apart.
     - serious
     - One registered accept flag from the top goes to all four partitions and is sampled by each partition at
       ``sof``. It opens only with every partition idle and no ``sof`` in the 17 clocks before, stays open for the
       16 clocks after a frame's first ``sof``, and then stays closed until the readout has cleared that frame. A
       readout starts only when no partition is busy.
     - ``+test=overrun`` (random skew), ``+test=reset``
   * - 13
     - After one clock of ``obs_ready`` low, every later record is written into the single-port queue and read out
       through the same port, and the list misses the latency bound.
     - serious
     - Queue reads have priority whenever the output can take a record, a record is written into the queue only when
       the output cannot take it, and closed records wait in the live record file meanwhile.
     - ``+test=backpressure``, ``+test=queue_stall``, ``+test=queue_depth``
   * - 14
     - A closed blob still waiting to drain is captured again at the next row end, which sends a duplicate record or,
       after its label is reused, closes a live blob early.
     - serious
     - A root picked for closure is marked draining until its label is freed, which keeps it out of every later
       closure, the final closure included.
     - ``+test=dense`` (alternate-row singleton map), ``+test=backpressure``

The first review also worked these cases through without finding a fault: forwarding on a steady stream into one bin,
a burst crossing a bin boundary, an object across two stripes, the stagger order with chains inside their regions,
the bank read path, the one-clock update with bit-sliced logic, the port budgets across the boundary, and the hold
buffer area. It estimated the IR-drop shares within budget with low confidence.


Labeling unit with the 128-label merge table
--------------------------------------------

After RTL freeze the labeling unit was changed from 40 labels, each the index of its record, with a drain-row
closure, to the 128-label merge table closed at each row end that the requirements set (see :doc:`labeling`). The
changed chapters were reviewed in the same way, by working concrete cases through them clock by clock. The cases
below were found, and the chapters and the RTL were fixed. Rows marked as planned name checks that do not exist
yet. The label watch runs only in ``tb/run_bench.sh`` on the RTL, because it reads the unit's internal states, which
sign-off's bench and mutant checks do not allow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At LANES 3, 29 one-cell blobs in row 126 and one cell at column 59 of row 127. The row-127 closure sends the
       29 records while the final closure ends, so by the specification's release rule (next record or end of the
       final closure) record 29 leaves with ``obs_last`` and record 30 after the end of the list.
     - serious
     - The RTL already releases the held record only on ``list_end``, which the unit raises once the final closure
       has ended and no closed, draining or picked record is left. The specification said otherwise and now states
       this rule.
     - ``+test=shapes`` with this map (planned)
   * - 2
     - The rule that stops picks while a fold is pending did not say which retired slots count. With 29 teeth
       retired by one bar row, a root picked between two folds would leave without some teeth.
     - minor
     - Stated: no closed record is picked from the clock in which a union is found until its fold has been written,
       which covers the union on its way to the slot table, retired slots not yet ready or picked, and folds in the
       fold register or an engine. The RTL also counts unions on their way. The fold rate (one per clock at most) is
       stated.
     - ``+test=dense`` (spine map); an assertion that no slot is picked while a retired slot targets it (planned)
   * - 3
     - The latency budget left out the waits for record slots, claimed that records before row 127 never delay the
       end, and gave no measured figure of the changed unit.
     - minor
     - The budget names the slot waits and the worst map, the sentence is removed, and the measured figures of the
       changed unit stand in the latency budget.
     - ``+test=dense`` at LANES 2, 3 and 4 (run record Synthesis cell count against LANES)
   * - 4
     - The closure length and the end-of-frame clocks were given differently in the chapter and the specification
       (capture in L+3, marks up to L+12, "ninth clock", 12 clocks to the first final record).
     - minor
     - The chapter gives one timeline with clock numbers. The capture moved to L+2, with the labels retired in the
       same clock masked, and the slot table marks slots in the scan clock, so the closure is the capture clock and
       eight scan clocks. The specification takes its figures from the timeline.
     - ``+test=shapes`` (empty frame, blob in row 127), LIST_LATENCY in every run
   * - 5
     - The queue rules said that closure stalls when the queue is full, while in the changed unit only the picks of
       closed records wait. The two readings give different ``cell_ready`` traces.
     - minor
     - The specification says that picks stall, and that captures and scans never wait for ``obs_ready``.
     - ``+test=backpressure``
   * - 6
     - The size proofs had misstatements: up to 34 live roots while the roots of row d-2 wait for their scan, three
       rows of unions held under the wording "freed by the capture of row k+1", and no rule for a union that lands in
       a capture clock.
     - minor
     - The live-root proof counts roots not yet captured and shows that captured ones close without a beat. A union
       that goes into the table in a capture clock counts that capture, in the RTL and the chapter, so only two rows
       of unions hold labels. With the file cut to 36 slots the bound is 36 + 58 = 94 labels.
     - ``+test=dense``; the label watch of ``tb/run_bench.sh`` (labels in use at most 94, peak 49 on ``+test=labels``)
   * - 7
     - With ``rec_ready`` low, a draining slot of ``disp_max`` r and a later pick of ``disp_max`` r+1 could leave in
       the wrong order if several slots drain at once.
     - minor
     - None needed in the RTL: one slot is picked at a time, and the next pick comes only in the clock in which the
       picked record is read. The chapter now states it.
     - ``+test=backpressure``
   * - 8
     - The requirements place blob extents and mass in the 256x64 table, while the design keeps live records in a
       40-slot flip-flop file and queues only closed records in the macro.
     - minor
     - The deviation and its reason (finding 1 above) are stated in the specification.
     - none (a reading of the requirements)

The same review worked these cases through without finding a fault: 30 roots closed by one scan, a row end during a
record drain, a closed label freed and reallocated within one row, retired labels and their folds, the row flags of
roots in the last beat, a reused label that wins a union against an older root, ``obs_ready`` low across row ends,
reset during a closure or a record drain, the bounds on slots and labels, and the dense streak map at the end
of the frame.
