Proofs for the top's undecided mutants
======================================

Sign-off's ``mutants`` check on the top catches 23 of the 30 mutants of its draw (bar 26). It replaces a mutant that
its own prover shows to change no output, and two of the draw were replaced that way; the seven survivors were
undecided within its time. Three of them only ever change a signal in states that cannot be reached, so they were
taken to SBY one by one, on the module that holds them rather than the whole top.

``signoff run signoff/obstacle_extractor.toml --only mutants`` at 745c7fd (the RTL and bench of 1ddc2a1 are the same)
gave, in 233 s::

   fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 2 set aside)
   note: survivor 0 (all): rtl/label_closure.sv:125: u_labeler.u_closure.read_fold is never reset
   note: survivor 2 (all): rtl/blob_labeler.sv:566: u_labeler.late_union0 stuck at 0 in '!late_union0', in the logic of u_labeler.u_closure.labeling_idle
   note: survivor 15 (all): rtl/label_update_engine.sv:173: 'issue_valid || stage_valid' stuck at 0 in 'issue_valid || stage_valid || read_valid', in the logic of u_labeler.u_engine0.busy

Proofs
------

``python3 scripts/mutant_proof.py --self-test`` at 1ddc2a1 (1 min 49 s, SBY with Yices and ABC):

.. list-table::
   :header-rows: 1

   * - mutant
     - proof
     - result
     - bad input
   * - 0, ``read_fold`` without reset
     - miter of ``label_closure`` and its copy without the reset; outputs equal, ``read_fold`` equal while
       ``read_valid`` is high; k-induction at depth 3
     - PASS
     - ``read_fold`` written inverted: FAIL in the base case at step 2
   * - 2, ``late_union0`` left out of ``labeling_idle``
     - the closure's ``done`` equals the end decision built from the mutant's ``labeling_idle``; ``abc pdr``
     - PASS in 3 s
     - false lemma: FAIL
   * - 15, engine 0 busy only in its read and update stages
     - same, with the mutant's engine term, and four lemmas on the beat buffer; ``abc pdr``
     - PASS
     - false lemma: FAIL

``labeling_idle`` is read only by the closure's ``done``, and the engine's ``busy`` only by ``labeling_idle``, so a
``done`` that never differs means that the mutant changes no register and no output. The proofs start from any
register values with ``rst_n`` low in the first clock and leave every input of the module free.

Two attempts failed before these and are not committed: ``late_union0`` and engine 0's early stages implying another
term of ``labeling_idle`` outright (the second is false: SBY found engine 0's stage register alone valid five clocks
after reset), and the end-decision property by k-induction at depth 10, which passed its base case and failed
induction on states with ``final_done`` high while beats still fired. The lemmas of ``labeling_idle_props.sv`` rule
those states out.

What it leaves
--------------

Sign-off would replace the three with new mutants from the same draw. Which ones, and whether the bench catches
them, is not known, so the top's ``mutants`` item stays open in ``signoff/pending`` with a ``tool:`` reason. Of the
other 27, the bench catches 23. The four that survive (1, 30 and 33 bar one label from allocation, 32 changes the
order of records with equal ``disp_max``) are not equivalent by any proof here: the first three need a bound on the
labels in use that the proofs do not carry, and the last changes an order that the interface leaves free.
