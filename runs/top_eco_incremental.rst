Incremental routing in the repair stage
=======================================

The repair stage (``flow/eco.tcl``) buffers and resizes cells on the routed top's extracted wires and then routes
the whole level again, because the router would not take the routed wires back from the database. The full second
route moved nets that the repair had not touched: on the build of commit 04859c7, drivers at 1.0 to 1.7 ns of slew
on the first route came out at 2.5 to 2.8 ns after the second, with no cell moved more than 27 um, and ten pins broke
the slew limit at sign-off. The stage was to route only the nets that the repair changes. Every attempt below ran
the stage's own script with the changes named, on a routed database of the top.

What the router rejects
-----------------------

Read back from ``route.odb``, the wires of 1,218 nets hold an extended point where the router's last step meets an
off-grid pin (decoded with ``odb.dbWireDecoder``): 991 nets on a partition's pin and 227 on a top-level port, and no
other net. The detailed router reads that step as a diagonal segment and stops::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(757.92, 0.42) end=(758.4, 0.84), layer Metal4 on net scan_out[6]

The wire itself is orthogonal in the database (a Metal4 path from (757.92, 0.42) to (757.92, 0.84), then separate
paths at x = 758.40), so the diagonal is made while the router reads it.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - No.
     - What was unrouted and how the level was routed again
     - Outcome
   * - 1
     - Only the nets whose pins changed (earlier build, commit d6f4b0d); detailed routing with the other wires read
       back.
     - ``DRT-1010`` on port nets; with the port nets unrouted too, on the partitions' pin nets, and 241,897 markers
       in the first pass.
   * - 2
     - ``global_route -start_incremental`` before the repair, then the nets whose pins changed or whose cells moved
       (697 nets) and every net on a port or a partition pin (1,882 in all) unrouted, ``global_route
       -end_incremental``.
     - ``DRT-1010`` on port nets (``reg_rdata[24]``, ``obs_data[37]``) inside ``-end_incremental``, whose pin access
       reads the level's wires, although those nets had been unrouted.
   * - 3
     - The same 1,882 nets unrouted, a full global route for the guides, and detailed routing with the other wires
       read back.
     - No ``DRT-1010``, but 231,246 markers at 30% of the first pass, which had not moved on after five more
       minutes; stopped.

Attempts 2 and 3 ran from the routed database of the build of commit 04859c7 with six threads, with copies of
the stage's script that are not committed. The stage therefore still routes the level again in full.

The next attempt keeps the routers' own wires in memory: after the stage's full route, a second round in the same
session extracts the new wires, buffers the nets over the margins, and routes only the changed nets with
``global_route -start_incremental`` / ``-end_incremental`` and the detailed router, as the antenna rounds already do
in one session. A run of it on the routed database of commit 4101341's flow (before the labeling change) was
stopped in its first full route to free the machine for the builds, so it gave no result.

Attempt 4: one session from the global routes
---------------------------------------------

Commit e016638 takes the detailed route into the repair stage. The stage opens the global-route database, splits the
clock nets over the fanout limit and legalizes the split buffers, routes the level globally and in detail, and then
runs its repair rounds in the same session. Each round extracts the wires, repairs, legalizes only the new and
resized cells, destroys the wires of the nets whose pins changed or whose cells are new or moved, and routes with
``global_route -start_incremental`` / ``-end_incremental`` and the detailed router. The other nets keep their
wires as the detailed router's starting point: the incremental global router routes the nets that have no wire, and
the detailed router works from the wires in the database and changes others only where its repair passes rip them up
to clear a marker. That is how the tools are documented to work; the run below did not compare the untouched nets'
wires before and after a round. No wire is read back from a saved database, so ``DRT-1010`` does not arise.

In the release run at e016638 (``runs/release_build.rst``) the first route took 48 minutes to 0 violations, and the
first round routed 978 nets again. Its detailed route took 83 minutes: the router's first pass ran over the whole
level and left 25,054 markers, which the later passes worked down to 0. The cause of so many markers was not looked
into; the round's 574 new and resized cells, legalized onto rows whose wires were already routed, are the first
suspect. An antenna round followed (489 diodes), and its route was still running when the session ended. So a round
costs about as much as a full detailed route, but the separate routing stage of 8,730 s (detailed route and one
antenna round) and the full second route of the level are gone.
