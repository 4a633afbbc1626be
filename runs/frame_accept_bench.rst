Frame accept, readout start and record queue on the bench
=========================================================

Three faults were found at the ports of the RTL of cac742d, and the RTL of 1c5c3f9 mends them. The runs below are
``tb/run_bench.sh`` on both, with the design at ``LANES`` = 2 and on its copy at ``LANES`` = 4 (the run script edits
the package of that copy). Each case is built inside the bench from one-pixel cells that touch no other cell, so
every cell gives one record and the expected records need no model.

Causes
------

The accept flag took its wanted value only in a clock in which no ``pxN_valid`` was high, and a readout started only
after the flag had been low for two clocks. When the stripes kept sending lines after a frame had ended (the next
frame's ``sof`` and lines with no gap, or lines after a time-out), the flag stayed 1 and no readout could start
until the pixels stopped, so the list latency bound was missed by the length of the stream.

The flag's wanted value was ENABLE with every partition ready and no frame done. A partition that had missed its
``sof`` stayed idle and saw the flag at 1 while the others were still in their frame or had just ended it, so it
opened the next frame at its ``sof``. The readout waited for that frame and read it beside the others' older one,
and nothing marked the list.

The record queue wrote a record when the output could not take it, but judged that from ``drained``, which is false
while a queue read is in flight. In those clocks ``queue_count`` was 0, so ``rec_ready`` was 1 and the held record
went into the queue behind the last word. After a stall the one port then alternated a write and a read for every
record until the list ended.

Fixes
-----

The flag (``rtl/readout_sequencer.sv``) now opens only with every partition idle and no ``sof`` on any stripe in
that clock or the 16 before, stays 1 for the 16 clocks after the first ``sof`` that it takes, and then stays 0 until
the readout has cleared that frame. The readout start no longer depends on the pixels. ``rtl/record_output.sv`` holds
``rec_ready`` low while the queue is empty and its last word is still on its way out.

Results
-------

List time is counted in clocks from the frame's last pixel, or from the ``sof`` that ends it. Bounds are
1,024 + 7,680/``LANES`` (4,864 and 2,944), with 4,096 more after a time-out, and for ``queue_stall`` the run's own
figure at S = 0 plus S.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - cac742d, LANES 2
     - 1c5c3f9, LANES 2
     - cac742d, LANES 4
     - 1c5c3f9, LANES 4
   * - ``accept_overrun``
     - full frame, then the next ``sof`` and 20 lines with no gap
     - FAIL, 13,476
     - PASS, 3,874
     - FAIL, 11,684
     - PASS, 2,082
   * - ``accept_restart``
     - four lines, then a ``sof`` on every stripe and 40 lines with no gap
     - FAIL, 23,076
     - PASS, 3,875
     - FAIL, 21,284
     - PASS, 2,083
   * - ``accept_timeout``
     - eight lines with 4,096 idle clocks after the second
     - FAIL, 10,852 (bound 8,960)
     - PASS, 7,970
     - FAIL, 9,060 (bound 7,040)
     - PASS, 6,178
   * - ``accept_missing_sof``
     - full frame without its ``sof`` on stripe 2, then the next frame with no gap
     - FAIL, OVERRUN_COUNT 3 (expected 4)
     - PASS, stripe 2 reads zero, FRAME_ERROR, OVERRUN_COUNT 4
     - FAIL, same
     - PASS, same
   * - ``accept_missing_sof_short``
     - four-line frame without its ``sof`` on stripe 2, then a new frame ended by time-out
     - FAIL, OVERRUN_COUNT 0 (expected 1)
     - PASS, OVERRUN_COUNT 1, ERROR_COUNT 3
     - FAIL, same
     - PASS, same
   * - ``queue_stall``
     - 1,920 one-cell blobs, ``obs_ready`` low for S = 100, 300 and 1,000 clocks
     - PASS, 3,964 / 4,022 / 4,115 / 4,697
     - PASS, 3,961 / 4,060 / 4,260 / 4,960
     - FAIL, a 100-clock stall cost 1,103 clocks (2,802 / 3,905)
     - PASS, 2,799 / 2,885 / 3,085 / 3,785

``queue_stall`` passes on the old RTL at ``LANES`` = 2, because labeling there closes records no faster than the old
queue drained them (one every other clock at most), so the fault does not show. No map was found at ``LANES`` = 2
that shows it. The test stays in at both widths, and the fault is seen only at ``LANES`` = 4.

On the mended RTL every run of ``tb/run_bench.sh`` passes: the 12 sign-off runs and the 6 runs above at
``LANES`` = 2, the 3 label-watch runs, and 15 runs at ``LANES`` = 4. ``framing`` failed on the mended RTL before the
bench's own latency check was changed, because that check assumed that no readout starts while a stripe streams
("list 1 (frame 1) complete -30205 clocks after the last pixel"). It now counts from each frame's end on the stripes
that took its ``sof``.

The reference model follows the new rule (``tests/model/test_frame_accept.py`` holds the same five accept cases), and
``tests/cases/gen_cases.py --check`` finds every committed case file unchanged. Only the timing of ``framing``'s
second frame moved: its readout now starts 8 clocks after stripe 2's early ``sof`` instead of after the stream stops.

Sign-off's bench, coverage and gatesim passed on this RTL in ``make signoff`` at bcbb8c3; its mutants caught 22 of 30
and 12 of 20 in control logic (``runs/top_mended_build.rst``). From e73ef94 the sign-off runs ``overrun`` and
``backpressure`` also play ``accept_restart``, ``accept_timeout``, ``accept_missing_sof_short`` and ``queue_stall``,
which caught none of the survivors (a mutant run of that bench gave the same 22 and 12).

The bench with the built-in scenes takes about 11 minutes to build with Verilator at four jobs (680 to 690 s in CI at
e73ef94, against 17 s before), so ``tb/run_bench.sh`` with its three builds takes about 40 minutes; why the build grew
this much was not looked into. The cause was seven calls of ``run_scene``, and with one call the build takes
41 s (``runs/top_mutant_survivors.rst``).
