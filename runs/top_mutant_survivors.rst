Survivors of the top's mutant draw after the frame accept mending
=================================================================

The RTL of 1c5c3f9 gave the top's sign-off a new draw of mutants, and its benches caught 22 of 30 (bar 26) and
12 of 20 in control logic (bar 14). Seven survivors had no argument yet: 27, 94, 95, 101, 102, 104 and 109. Each was
traced from the RTL to the ports. One needed a better test, which is the new bench case ``slot_folds``. The other six
change nothing that the interface defines at the ports, for the reasons in the table below.

The traces used a bench build with two probe modules bound into ``blob_labeler`` and ``record_output`` (not kept in
the repository). They counted the clocks with ``union1_valid`` high, the largest ``queue_count``, the labels in use,
and printed every union, fold and reservation of the last slots of the record file. The ten scene runs of the
sign-off bench were run on it.

Bench build time
----------------

From e73ef94 the bench took 11 to 13 minutes to build. The ``main`` block called ``run_scene`` in seven places, one
for each of the six scenes that the ``overrun`` and ``backpressure`` runs play and one for the other runs, and
Verilator copies a task into every place that calls it. The main coroutine came out as one C++ file of 9.2 MB, and the compiler spent almost all of the build on
it. The runs now go through one call of ``run_scene`` in a loop over the run's scenes (ce47cae).

.. list-table::
   :header-rows: 1

   * - bench
     - build
     - largest C++ file
   * - e73ef94
     - 796 s (cvt 18 s, C++ 775 s), four jobs, with another build beside it for its first minute
     - 9.2 MB
   * - 6158a68 (one call since ce47cae)
     - 41 s, four jobs (each of the three builds of ``tb/run_bench.sh``)
     - 1.5 MB

``tb/run_bench.sh`` now takes about 9 minutes in all, of which 2 minutes are the three builds.

The new scene
-------------

Mutant 102 sets ``slot_union1`` to 1 in the fold target update of slot 35 only. At ``LANES`` 2 the second union's
slot is always 0, so the mutant moves the fold target of slot 35 to the root slot of any union while that target is
slot 0. The output changes only when a blob in slot 35 joins a root in slot 0 and another union comes before its fold.
No run did that, because the labeling unit takes the lowest free slot and slot 35 was never the one that joined.

``slot_folds`` (``tests/cases/gen_cases.py``) places a streak on column 0, which takes label 0 and slot 0 after a
reset, singletons on row 1 that keep their slots while ``obs_ready`` is low, 25 or 26 streaks and a U shape, and a
blob that joins the streak in the row after. The joining blob then takes one of the last slots, and its fold waits
for ``obs_ready`` while the U's union passes. Which slot it takes depends on the clock of each reservation, so the
probe was used to choose the counts. Of the pairs tried (the U at column 4 with 9 to 15 singletons, and at column 6
with 12 to 14), (4, 11) and (6, 13) give the joining blob slot 35, in the scene's order. The slot also depends on the
reset before the frame: (4, 11) after a reset in line 0, as the second frame, gave slot 34. A change of the
allocator's timing can therefore move the joining blob off slot 35, and the probe is the quickest way to set the
counts again. Each frame follows a reset in line 0 of a dropped frame. The ``labels`` run
plays the case after its own scene, which adds about 1.5 s to the run.

On the sign-off mutant bench of e73ef94 with ``+test=slot_folds`` the real design passes and mutant 102 fails::

   extra   0010220000000009 (col 0..1 disp 1..8 rows 0..0 mass 9)
   missing 002022000000000a (col 0..2 disp 1..8 rows 0..0 mass 10)
   BENCH FAIL: list 0: 4 records differ (39 received, 39 expected) (test slot_folds, cycle 10394)

Survivors without a port sequence
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - mutant
     - change
     - why no port shows it
   * - 94 (control)
     - a line entry ignores the second union
     - ``union1_valid`` never rises at ``LANES`` 2. A beat of two lanes holds one run. Its neighbours are the cell to
       the left and the four cells above columns c-1 to c+2. The left cell was joined with the cells above it when it
       was labeled, and four adjacent cells of one row fall into two groups at most, so the run touches two roots at
       most and ``label_union`` reports one union. The probe saw no clock with ``union1_valid`` high in any run,
       including the three-root joins of ``shapes``.
   * - 104 (control)
     - the fold target compare of one slot with the second union is 0
     - the term is gated by ``slot_union1``, which is ``union1_valid`` two clocks later, so the same holds
   * - 95 (control)
     - the retire age of label 85 never reaches 2
     - label 85 stays in use for ever once a union retires it. Labels are taken lowest first, so label 85 is taken
       only with 85 others in use (the runs reach 39), and one label kept back leaves 126 for the 94 that the freeing
       rules allow (Labeling unit, Labels in use), so no allocation waits. Records carry no label, and label numbers only
       set the order of records with equal ``disp_max``, which the interface leaves free.
   * - 109 (control)
     - label 13's fold flag is not set while it is retired
     - label 13 stays in use for ever when its fold comes before its second row end. Same reasoning as 95.
   * - 101 (control)
     - on a transfer with a push into the third output slot, that slot's data takes the pushed record
     - the slot's valid bit is cleared in the same clock, and its data moves down only with its valid bit, so the
       change reaches ``obs_data`` only in clocks where ``obs_valid`` is low. The interface does not define
       ``obs_data`` then, so no bench check can follow it without a rule in the interface and the RTL.
   * - 27 (all)
     - bit 5 of the record queue's address at 0
     - the queue never holds more than one record, so a read always finds the word written just before at the same
       address. The probe saw a largest ``queue_count`` of 1 in ``backpressure`` with ``queue_stall`` and in
       ``labels`` with its 3,000-clock stall, and ``make proofs`` now proves it for every input of
       ``record_output`` (``queue_one_word``, ``abc pdr``). See the note below.

Note that the last finding contradicts the specification. Its section Record queue says that ``obs_ready`` can stay
low for about 510 clocks at ``LANES`` 2 before closure stalls. With the three output slots full, the first record
written into the queue is read at once into the output's word register, because the output counts that register as
room, and rule 3 of Record output and queue then holds every new record in the record file until the word has moved
on. Closure therefore stalls after about six records, and the 256-word macro is used one word at a time. The list
latency after a stall still grows by no more than the stall (``queue_stall``), so no test fails, but the queue depth
that the specification claims is not there. This was left open, because either the RTL or the specification must
change and neither is a test.

Sign-off
--------

``signoff run signoff/obstacle_extractor.toml --only mutants -j 3`` at 6158a68 (the RTL of 1c5c3f9), in 1,261 s::

   fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent, 2 set aside)
   fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   102,control,caught,test=labels,"rtl/label_slot_table.sv:132: u_labeler.slot_union1 stuck at 1 ..."

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - e73ef94
     - 6158a68
   * - all
     - 26
     - 22
     - 22
   * - control
     - 14
     - 12
     - 13

Neither bar is met. Of the 15 survivors, 0, 2, 15 and 27 are proved by ``make proofs``, 100 and 107 were argued
before, and 1, 30, 32 and 33 change only label or slot numbers. The six above change no port, so no test of the
bench can catch them on this RTL. Only 27 has a proof. ``python3 scripts/mutant_proof.py --self-test`` passed its
four proofs, and each bad input failed, in 2 minutes 29 seconds. ``tb/run_bench.sh`` at 6158a68 passed every run
(0 failed).
