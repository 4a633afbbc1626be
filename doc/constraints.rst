Timing constraints
==================

The obstacle extractor runs on one functional clock, ``clk`` at 115 MHz
(8.695 ns), and is tested on ``test_clk`` at 100 MHz (10 ns). The two clocks
are never active together. Each of the five regions (the four
``disparity_histogram`` partitions and the top's own logic) takes its clock
through a ``clock_mux`` cell, which ``test_mode`` switches to ``test_clk``,
and then through a ``clock_gate`` cell, which the slot ring opens in shift.

The constraints are in ``constraints/LEVEL/``. Each level has one file per
sign-off mode (``func.sdc``, ``capture.sdc``, ``shift.sdc``), a file for
placement and repair (``flow.sdc``), and ``common.sdc``, which every other file
sources for the derates, port drivers and loads, and the port budgets. The top
also has ``scan_en.sdc`` for the flat timing of ``scan_en`` (see Modes). Every
file names ports only, so it can be read on the flat final layout.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk``
     - port ``clk``
     - 8.695 ns
     - ``func``
   * - ``test_clk``
     - port ``test_clk`` (top), port ``clk`` (partition)
     - 10.0 ns
     - ``capture``, ``shift``

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns on both clocks.
Cell and net delays are derated by 5%, early and late. Every input is driven
by ``sg13g2_buf_4`` and every output carries 10 fF.

No generated clock is declared behind the clock muxes or the clock gates. A
gated region clock is timed as ``test_clk`` on every edge, although in shift
its gate passes only one edge in five. This is conservative for setup and for
hold alike.

Modes
-----

The test controls are held by case analysis in each sign-off mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock
     - Stopped clock
   * - ``func``
     - 0
     - 0
     - ``clk``
     - ``test_clk`` held at 0 (top only)
   * - ``capture``
     - 1
     - 0
     - ``test_clk``
     - ``clk`` held at 0 (top only)
   * - ``shift``
     - 1
     - 1
     - ``test_clk``
     - ``clk`` held at 0 (top only)

In ``func``, ``test_mode`` at 0 makes the clock muxes pass ``clk`` and the
reset muxes pass the synchronizers, and ``scan_en`` at 0 keeps every stagger
gate open. In ``capture``, the muxes pass ``test_clk``, every region takes its
reset straight from ``rst_n``, and every flip-flop takes its D input. In
``shift``, every flip-flop takes its scan input and the slot ring opens the
region gates in turn. The clock that a mode does not use is held at 0, because
the two clocks are exclusive and the muxes block it anyway.

Because every sign-off mode holds ``scan_en``, the switch between shift and
capture is timed by the flat-timing check instead. Its ``scan_en`` run
(``scripts/flat_timing.tcl`` with ``FLAT_MODE=scan_en``) reads
``constraints/obstacle_extractor/scan_en.sdc``, which holds ``test_mode`` at 1
and ``clk`` at 0 and leaves ``scan_en`` free. ``scan_en`` is then timed from
its port as a data input against ``test_clk``, with the scan budget of 4.0 ns
(the same as ``scan_in``), for setup and hold at the slow and fast corners,
across both levels flat.

``test_mode`` is static in test. It is set before ``test_clk`` starts and
changed only with both clocks stopped, so sign-off does not time it as data.

The flow constraints leave ``test_mode`` and ``scan_en`` free, so that
placement, the clock tree and timing repair see functional, capture and shift
paths at once. Both clocks are defined there. Placement, the clock tree and
repair time ``scan_en`` against ``test_clk`` with the same budget at the top's
port (5.7 ns at the partition's pin, see Port budgets) and repair its paths.
The repair stage and the timing ECO keep a false path from the ``test_mode``
port, because ``test_mode`` is static. The partition's view counts the setup
of its ``scan_en`` pin from its clock pin, while the clock gates inside take
their clock earlier, so flat timing read about 0.2 ns less slack than the
top's timing at the pin. The timing ECO therefore drives each partition's
``scan_en`` pin through a repeater chain of its own, and flat timing's
``scan_en`` run judges the result. Note that ``check_setup`` on a flow file lists
every register under two clocks. This is expected, because both clocks reach
every register through the clock muxes.

Port budgets
------------

Every port delay counts from the mean clock arrival at the registers, through
``at_mean_arrival`` from the sign-off tool's ``sdc.tcl``. The minimum delays
are 0 ns on every port.

.. list-table:: Top (``obstacle_extractor``)
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Maximum delay
   * - ``px0_*`` to ``px3_*``
     - in
     - ``clk``
     - 3.3 ns
   * - ``obs_ready``
     - in
     - ``clk``
     - 4.2 ns
   * - ``obs_valid``, ``obs_data``, ``obs_last``
     - out
     - ``clk``
     - 4.2 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - ``clk``
     - 4.6 ns
   * - ``reg_ack``, ``reg_rdata``
     - out
     - ``clk``
     - 4.6 ns
   * - ``scan_in``
     - in
     - ``test_clk``
     - 4.0 ns
   * - ``scan_out``
     - out
     - ``test_clk``
     - 4.0 ns
   * - ``rst_n``
     - in
     - asynchronous
     - 5.0 ns to every register (see below)

These are the specification's figures. In ``capture`` and ``shift`` the
functional ports keep the same figures against ``test_clk``, and in ``func``
the scan ports keep theirs against ``clk``, so that no port is left
unconstrained in any mode.

The partition's budgets are derived from the top's. The stripe and scan pins
of a partition are joined to the top's pins by buffers only, so the top's
wire and buffer delay (0.7 ns allowed) is added to the top's budget. The
readout, frame accept and reset pins are driven by top flip-flops and the
outputs are taken by top flip-flops, so their budgets leave the top its own
clock to output, wire and setup time.

.. list-table:: Partition (``disparity_histogram``)
   :header-rows: 1

   * - Ports
     - Direction
     - Maximum delay
     - Derivation
   * - ``px_valid``, ``px_disparity``, ``px_sof``, ``px_eol``
     - in
     - 4.0 ns
     - 3.3 ns at the top's west pins plus 0.7 ns of the top's buffers and
       wire
   * - ``hist_accept``, ``rd_req``, ``rd_addr``
     - in
     - 2.0 ns
     - clock to output of a top flip-flop and the top's wire
   * - ``rd_valid``, ``rd_data``, ``hist_ready``, ``hist_busy``,
       ``hist_frame_done``, ``hist_overrun``, ``hist_error``
     - out
     - 3.0 ns
     - the top's wire and the setup of the top flip-flop
   * - ``rst_n``
     - in
     - 4.0 ns to every register it reaches
     - the top's 5.0 ns bound less 1.0 ns for the top's wire; the partition
       synchronizes its own release
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4.7 ns
     - 4.0 ns at the top's south pins plus 0.7 ns of the top's buffers and
       wire
   * - ``test_mode`` (flow only)
     - in
     - 4.7 ns
     - as ``scan_in``
   * - ``scan_en`` (flow only)
     - in
     - 5.7 ns of ``test_clk``'s 10.0 ns
     - 4.0 ns at the top's south pin plus 1.7 ns of the top's wire, because
       one port drives all four partitions across the die

The partition's clock pin is named ``clk`` in every mode. Its clock is named
``clk`` in ``func`` and ``test_clk`` in ``capture`` and ``shift``.

Exceptions
----------

Each exception has its reason written next to it in the constraint file.

.. list-table::
   :header-rows: 1

   * - Exception
     - Files
     - Reason
   * - ``set_max_delay -ignore_clock_latency 5.0`` from ``rst_n``
     - top, every mode
     - ``rst_n`` is asynchronous. It clears the top's reset synchronizer and the four partitions' own, and
       in test every register through the reset muxes. A release on the
       falling edge of ``test_clk`` then settles before the next rising edge.
   * - ``set_false_path -hold`` from ``rst_n``
     - top, every mode
     - ``rst_n`` has no timing relation to either clock. Its release is
       resynchronized in operation, and it is held high through shift and
       capture.
   * - ``set_max_delay -ignore_clock_latency 4.0`` and
       ``set_false_path -hold`` from ``rst_n``
     - partition, ``capture`` and ``shift``
     - in test the top passes ``rst_n`` to the partition through its reset
       mux, so the reset is asynchronous there
   * - ``set_clock_groups -physically_exclusive`` between ``clk`` and
       ``test_clk``
     - ``flow.sdc`` at both levels
     - the clocks meet only at the region clock muxes, which pass exactly one
       of them, so they never exist on one net together
   * - case analysis on ``test_mode``, ``scan_en``, and the stopped clock
     - every sign-off mode
     - see Modes
   * - ``test_mode`` held at 1 and ``clk`` at 0
     - ``scan_en.sdc`` (top)
     - ``scan_en`` switches between shift and capture only in test, on
       ``test_clk``
   * - ``set_false_path -from`` the ``test_mode`` port
     - top, repair stage (``flow/repair.tcl``) and timing ECO
       (``flow/timing_eco.tcl``)
     - ``test_mode`` is static in test (see Modes)

No other path is excluded. Paths between the regions are timed on the
common clock in every mode.

You can give the partition's timing views a clean clock input by writing them
from a session in which the port drivers are removed, because
``write_timing_model`` counts the clock port's driver into every arc.

Floorplan and scan rules
------------------------

``scripts/check_floorplan.py`` holds a placed design and the flow's settings
to the floorplan and scan rules in ``scripts/floorplan_rules.toml``. Give it
the DEF that the flow writes and the level name::

    python3 scripts/check_floorplan.py build/disparity_histogram/placed.def disparity_histogram
    python3 scripts/check_floorplan.py build/obstacle_extractor/placed.def obstacle_extractor

It reads the kit's LEF files, the partition's LEF at the top, and the flow's
settings in ``flow/LEVEL.tcl``. It prints one line for each rule and exits
with 1 if any rule is broken or the check cannot run.

.. list-table::
   :header-rows: 1

   * - Rule
     - Level
     - What is held
   * - settings
     - both
     - ``cell_utilization`` 0.56 (partition) and ``top_signal_layer``
   * - utilization
     - partition
     - the synthesized cells (without the cells that placement, repair and
       the clock tree add) over the core less macros and halos, 56% within
       2 points; the figure with every cell and the figure with macros
       counted are printed too
   * - utilization
     - top
     - printed only
   * - keep-outs
     - both
     - no standard cell inside a macro or its halo; every macro has a halo
   * - pin sides
     - both
     - partition: every signal pin on the south edge, which faces the top's
       band; top: stripes west, ``obs_*`` and ``reg_*`` east, test pins
       south, ``clk`` and ``rst_n`` north
   * - macro orientation
     - partition
     - the four banks in one column, from the bottom MX, R0, MX, R0, so that
       each pair's pins face a shared channel
   * - macro orientation
     - top
     - the north partitions R0, the south partitions MX
   * - channels
     - top
     - every gap beside a partition and to the die edge at most 40 um; the
       band side is not a channel
   * - routing layers
     - both
     - signal pins and wires on Metal1 to Metal5 (partition) or to TopMetal1
       (top), supplies up to TopMetal1 (partition) or TopMetal2 (top)
   * - scan
     - both
     - chains traced from each ``scan_in`` through scan flip-flops, buffers
       and lockup latches to the ``scan_out`` of the same number; four
       chains per region within 5% of each other in length; every
       flip-flop on a chain except the slot ring; at the top, each
       partition's chains reach its pins through buffers only

Until scan is stitched the scan inputs drive no chain, and the scan rule is
printed as ``NOT JUDGED``, never as a pass.
