Integration notes
=================

Bandundu-OD is delivered as one hard block, ``obstacle_extractor``, for the stereo SoC. It takes the disparity map as
four 480-column stripes on its west edge, sends one 64-bit record per obstacle on a valid/ready stream on its east
edge, and is set up through a 32-bit register port beside the stream. Inside it, the hardened partition
``disparity_histogram`` is placed four times (``u_histogram_0`` to ``u_histogram_3``) around a band that holds the
top's own logic and two SRAMs. You integrate the top only. The partition's views come with it for flat timing and
for reading its own sign-off.

The block runs on ``clk`` at 115 MHz and is tested on ``test_clk`` at 100 MHz. It has one supply pair, VDD at 1.2 V
and VSS, on five TopMetal2 taps per rail. The build uses ``LANES`` = 2, so the vertical blank between two frames
must be at least 1,024 + 7,680/2 = 4,864 clocks for every frame to be kept (see the section Frame accept of the
Interface chapter).

The pin, tap and macro positions below are read from the final DEF of the build of commit 6886012, whose die is
1673.76 x 3293.70 um, and the partition's pin positions from the partition's final DEF in the same build. The repair
stage of that build was run again at later commits, which does not move pins, taps or macros. Positions are in um
from the lower left corner of the die, or of the partition in its own frame.

Unless a table says otherwise, the other figures below come from ``make signoff`` at commit 2c8d90e on the build of
commit 2c8d90e. That build has the die given above, so the worst points of the IR maps are positions in it too.


Pins
----

Signal pins
~~~~~~~~~~~

Every signal pin sits at the die edge. Pins on the west and east edges are Metal3 shapes of 0.72 x 0.20 um, and pins
on the north and south edges are Metal4 shapes of 0.20 x 0.72 um. The table gives the pin centres, as y on the west
and east edges and as x on the north and south edges. The bits of a bus are not in order within their range, so take
each pin's place from the LEF or DEF of the hand-off.

.. list-table:: Top pins (``scripts/integration_positions.py`` on the final DEF of the top, commit 6886012)
   :header-rows: 1
   :widths: 40 8 9 10 33

   * - Ports
     - Pins
     - Edge
     - Layer
     - Centres (um)
   * - ``clk``, ``rst_n``
     - 2
     - north
     - Metal4
     - x 846.72 and 844.32
   * - ``px0_valid``, ``px0_disparity[6:0]``, ``px0_sof``, ``px0_eol``
     - 10
     - west
     - Metal3
     - y 2179.38 to 2215.08
   * - ``px1_*``, as stripe 0
     - 10
     - west
     - Metal3
     - y 2177.28 to 2217.18
   * - ``px2_*``, as stripe 0
     - 10
     - west
     - Metal3
     - y 1078.98 to 1167.18
   * - ``px3_*``, as stripe 0
     - 10
     - west
     - Metal3
     - y 1095.78 to 1165.08
   * - ``obs_valid``, ``obs_ready``, ``obs_last``
     - 3
     - east
     - Metal3
     - y 1108.38, 1104.18 and 1081.08
   * - ``obs_data[63:0]``
     - 64
     - east
     - Metal3
     - y 1083.18 to 1601.88
   * - ``reg_req``, ``reg_write``, ``reg_ack``
     - 3
     - east
     - Metal3
     - y 1246.98, 1270.08 and 1257.48
   * - ``reg_addr[7:0]``
     - 8
     - east
     - Metal3
     - y 1102.08 to 1286.88
   * - ``reg_wdata[31:0]``
     - 32
     - east
     - Metal3
     - y 1089.48 to 1345.68
   * - ``reg_rdata[31:0]``
     - 32
     - east
     - Metal3
     - y 1152.48 to 1322.58
   * - ``scan_en``, ``test_mode``, ``test_clk``
     - 3
     - south
     - Metal4
     - x 805.92, 817.92 and 918.72
   * - ``scan_in[19:0]``
     - 20
     - south
     - Metal4
     - x 745.92 to 935.52
   * - ``scan_out[19:0]``
     - 20
     - south
     - Metal4
     - x 738.72 to 803.52

Stripes 0 and 1 enter at the north end of the band, next to their partitions, and stripes 2 and 3 at its south end.
The block routes its signals on Metal1 to TopMetal1, and its TopMetal2 straps run north to south across the whole
die.

Supply taps
~~~~~~~~~~~

Each rail enters at five TopMetal2 taps, three on the north edge and two on the south edge. A tap is a landing of
27.4 x 40.0 um that starts at the die edge, so the north taps span y 3253.70 to 3293.70 and the south taps y 0 to
40.00. At each of the five sites the VDD tap stands west of the VSS tap. The sites are near 1/6, 1/2 and 5/6 of the
die width on the north edge and near 1/4 and 3/4 on the south edge. Each landing runs between two TopMetal2 straps
of its own net, so that it needs no slits.

.. list-table:: Supply taps (``scripts/integration_positions.py`` on the final DEF of the top, commit 6886012)
   :header-rows: 1
   :widths: 14 14 72

   * - Rail
     - Edge
     - Tap centres, x (um)
   * - VDD
     - north
     - 239.225, 793.625, 1373.225
   * - VDD
     - south
     - 390.425, 1222.025
   * - VSS
     - north
     - 310.425, 864.825, 1419.225
   * - VSS
     - south
     - 436.425, 1293.225

You must connect all ten taps. The block's IR sign-off treats them as ideal sources, so the drop in the chip's grid
up to the taps is not part of the figures under `Power and IR drop`_.

Placement inside the top
~~~~~~~~~~~~~~~~~~~~~~~~

The partitions stand two by two with their pins facing the band across the middle of the die. Each is 802.16 x
1052.84 um. The channels are 20.00 um to the die edges and 29.44 um between the two columns. The band runs from y
1072.84 to 2220.86 and holds the top's logic and its two SRAMs, which are turned upright at its west end.

.. list-table:: Macros of the top (``scripts/integration_positions.py`` on the final DEF of the top, commit 6886012)
   :header-rows: 1
   :widths: 30 24 17 12 17

   * - Instance
     - Master
     - Origin (um)
     - DEF orientation
     - Place
   * - ``u_histogram_0``
     - ``disparity_histogram``
     - (20.00, 2220.86)
     - N (R0)
     - north-west
   * - ``u_histogram_1``
     - ``disparity_histogram``
     - (851.60, 2220.86)
     - N (R0)
     - north-east
   * - ``u_histogram_2``
     - ``disparity_histogram``
     - (20.00, 20.00)
     - FS (MX)
     - south-west
   * - ``u_histogram_3``
     - ``disparity_histogram``
     - (851.60, 20.00)
     - FS (MX)
     - south-east
   * - ``u_register_port/u_table/u_macro``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - (62.40, 1254.96)
     - E
     - band, west end
   * - ``u_record_output/u_queue/u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - (136.80, 1254.96)
     - W
     - band, west end

Partition pins
~~~~~~~~~~~~~~

You do not connect to the partition's pins, because the top joins them. You need them only when you open the top's
hierarchy, for example for flat timing. In the partition's own frame every signal pin is a Metal4 pin on the south
edge, between x 503.04 and 799.68, and the supply pins are 31 TopMetal1 straps per rail, 2.2 um wide at a pitch of
25.2 um, over the whole height. The partition's LEF blocks Metal1 to TopMetal1 over its outline. The top's
TopMetal2 straps land on the partition's straps. The partition's ports, and how each is joined to the top, are listed
under Partition ports in the Interface chapter.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 14 42

   * - Clock
     - Frequency
     - Pin
     - Modes
     - Rule
   * - ``clk``
     - 115 MHz (8.695 ns)
     - north
     - ``func``
     - held low in ``capture`` and ``shift``
   * - ``test_clk``
     - 100 MHz (10 ns)
     - south
     - ``capture``, ``shift``
     - held low in ``func``

The two clocks are exclusive, and the one that a mode does not use must be stopped low. Each of the five regions
takes its clock through a plain two-input multiplexer that ``test_mode`` switches, so ``test_mode`` may change only
while both clocks are stopped. Timing is signed off with 0.25 ns of setup uncertainty, 0.05 ns of hold uncertainty and
5% derating of cell and net delays, at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C).

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Regions
   * - ``func``
     - 0
     - 0
     - every region takes every edge of ``clk``
   * - ``capture``
     - 1
     - 0
     - every region takes every edge of ``test_clk``
   * - ``shift``
     - 1
     - 1
     - region k takes one edge of ``test_clk`` in five, in turn (see `Scan test`_)

Port budgets count from the mean clock arrival at the block's port registers, not from the ``clk`` pin. In ``make
signoff`` at commit 2c8d90e on the build of commit 2c8d90e that arrival is 4.583 ns after the pin at the slow corner,
2.851 ns at typical and 1.880 ns at the fast corner, and no port register is more than 0.411 ns from that mean at the
slow corner. Your clock tree must therefore deliver the block's ``clk`` pin that much ahead of the registers that talk
to its ports.


Port budgets
------------

An input budget of t ns means that your source may change the input up to t ns after the rising clock edge. An output
budget of t ns means that your receiver needs the output t ns before the next rising edge. Every minimum delay is
0 ns. The budgets are signed off with an ``sg13g2_buf_4`` driving each input and 10 fF on each output.

.. list-table:: Port budgets (constraints of the top and its sign-off configuration)
   :header-rows: 1
   :widths: 34 8 19 19 20

   * - Ports
     - Dir
     - ``func`` (``clk``)
     - ``capture`` (``test_clk``)
     - ``shift`` (``test_clk``)
   * - ``px0_*`` to ``px3_*``
     - in
     - 3.3 ns
     - 3.3 ns
     - 3.3 ns
   * - ``obs_ready``
     - in
     - 4.2 ns
     - 4.2 ns
     - 4.2 ns
   * - ``obs_valid``, ``obs_data``, ``obs_last``
     - out
     - 4.2 ns
     - 4.2 ns
     - 4.2 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 4.6 ns
     - 4.6 ns
     - 4.6 ns
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 4.6 ns
     - 4.6 ns
     - 4.6 ns
   * - ``scan_in``
     - in
     - 4.0 ns
     - 4.0 ns
     - 4.0 ns
   * - ``scan_out``
     - out
     - 4.0 ns
     - 4.0 ns
     - 4.0 ns
   * - ``rst_n``
     - in
     - at most 5.0 ns to every register it reaches
     - as ``func``
     - as ``func``
   * - ``test_mode``, ``scan_en``
     - in
     - held at 0 and 0
     - held at 1 and 0
     - held at 1 and 1

The figures of the functional ports in ``func`` and of the scan ports in ``shift`` are the specification's. In the
other modes the same figures are kept on that mode's clock, so that no port is unconstrained in any mode. The
register port's budget is the largest because its master sits across the die.

``rst_n`` is asynchronous. Its bound of 5.0 ns lets a release on the falling edge of ``test_clk`` settle before the
next rising edge, and it has no removal check. ``test_mode`` and ``scan_en`` are held by case analysis in each
sign-off mode. ``scan_en`` is also timed as a data input against ``test_clk`` with the scan budget of 4.0 ns, setup
and hold at the slow and fast corners, across both levels flat, so drive it like a scan input. On the layout of
the timing ECO of 1aca39d (``make signoff`` at 87b0ae5), one clock gate's test enable in partition 0 misses that
budget by 0.076 ns at the slow corner, so allow ``scan_en`` 0.1 ns more than a scan input. ``test_mode`` is
static in test, set before ``test_clk`` starts and changed only with both clocks stopped (see `Clocks and modes`_),
so it is not timed as data. The reasons for every exception are in the Timing constraints chapter.


Reset and first access
----------------------

``rst_n`` is the only reset, and because ``clk`` is the only functional clock, a reset of the ``clk`` domain resets
the whole block. It is asserted asynchronously. Each region releases it through its own two-flop synchronizer, so a
region leaves reset at the second or third rising edge of ``clk`` after ``rst_n`` rises, and two regions may leave it
one clock apart.

While the block is in reset no port accepts a transfer. Pixels are dropped, ``obs_valid`` and ``reg_ack`` stay low,
and a register request is not taken. A record on offer is withdrawn, so a list cut by reset ends without
``obs_last`` and your receiver must discard it.

After release, the register port serves an access from the first clock, within the acknowledge times given under
Protocol in the Interface chapter. A request that you held through reset is served once. The registers read their reset
values, and CONTROL.ENABLE is 0, so no frame is kept until you write it again. The ground and threshold table keeps its
contents through reset.

After power-up, bring the block up in this order:

#. Assert ``rst_n`` and release it.
#. Write all 128 TABLE entries, because the table is an SRAM whose contents are unknown after power-up.
#. Wait until STATUS reads 0x00000F01. Each partition clears its banks for 512 clocks after release and drops every
   pixel meanwhile.
#. Write CONTROL.ENABLE to 1. The accept flag then opens as described under Frame accept in the Interface chapter,
   and the first frame whose ``sof`` finds it open is kept.

The full list of what each port does in and after reset is under Reset in the Interface chapter.


Power and IR drop
-----------------

The specification limits the static drop to 2% of 1.2 V per rail at 1.25 times the power of each of two workloads:
all four stripes bursting on a noisy scene (the testbench run ``+test=workload``) and random-pattern shift with each
region's power drawn within its own 10 ns slot (``+test=shift``). The partition's grid is fed from the top's grid at
its TopMetal1 straps, so the two drops add. The limit is therefore shared between the levels.

.. list-table:: IR shares per rail, at 1.25 times each workload
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Share
     - Limit in the level's sign-off (at the workload's own power)
   * - Partition ``disparity_histogram``
     - 0.5%
     - 0.4%
   * - Top ``obstacle_extractor``
     - 1.5%
     - 1.2%
   * - Both levels
     - 2.0%
     -

Each level's sign-off solves its own grid with ideal supplies on its pins. The functional drop of the block is then
1.25 times the sum of both levels' worst drops. In shift, the top's drop is solved slot by slot, with the region of
the slot drawing five times its average dynamic power and every other region its leakage. The partition's drop in its
own slot is counted as five times that of its shift run. The block's shift drop is 1.25 times the sum of the top's
worst slot and that partition figure.

.. list-table:: Static drop per rail (``scripts/integration_figures.py`` on ``make signoff`` at commit 2c8d90e, build
   of commit 2c8d90e)
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Workload
     - Rail
     - Top
     - Partition
     - Sum
     - Limit
   * - functional
     - VDD
     - 0.3125%
     - 0.2066%
     - 0.5191%
     - 2%
   * - functional
     - VSS
     - 0.9751%
     - 0.1487%
     - 1.1239%
     - 2%
   * - shift, slot 4
     - VDD
     - 0.7934%
     - 0.1901%
     - 0.9835%
     - 2%
   * - shift, slot 4
     - VSS
     - 1.4292%
     - 0.1375%
     - 1.5667%
     - 2%

Every figure is at 1.25 times the workload. The top's worst shift slot is slot 4, its own, on both rails. On the
functional workload the block draws 68.69 mW, with each partition at 11.37 mW included. In shift it draws 97.43 mW
within the top's own slot and 28.00 mW within each partition's slot (``scripts/shift_ir.tcl``, same run).

The maps show the drop over the die, with both levels added. Inside a partition each point carries the top's drop at
that partition's supply node plus the partition's own drop there, so the worst point of a map lies at or below the sum
in the table, which adds the two levels' worst points wherever they are. The colour steps are 0.5 mV on a common scale
of 0 to 17.5 mV. Grey areas hold no cell terminal (the SRAMs, the partitions' banks and the channels), the white boxes
are the rail's taps, and the cross marks the worst point.

.. list-table:: Static drop maps at 1.25 times each workload (``scripts/ir_maps.py``, same run)
   :header-rows: 1
   :widths: 10 45 45

   * - Rail
     - Functional workload
     - Shift workload, slot 4
   * - VDD
     - .. image:: images/ir_func_VDD.png
          :width: 190px
     - .. image:: images/ir_shift_VDD.png
          :width: 190px
   * - VSS
     - .. image:: images/ir_func_VSS.png
          :width: 190px
     - .. image:: images/ir_shift_VSS.png
          :width: 190px

.. list-table:: Worst points of the maps (``scripts/integration_figures.py`` on ``make signoff`` at commit 2c8d90e,
   build of commit 2c8d90e, summary of ``scripts/ir_maps.py``)
   :header-rows: 1
   :widths: 22 10 16 52

   * - Workload
     - Rail
     - Drop
     - Where (um)
   * - functional
     - VDD
     - 4.270 mV (0.3558%)
     - ``u_histogram_1/delaybuf_27_clk`` at (1622.92, 2765.63), in ``u_histogram_1``
   * - functional
     - VSS
     - 11.701 mV (0.9751%)
     - ``FILLER_301_3469`` at (1669.44, 2218.86), in the band's top row at its east end
   * - shift, slot 4
     - VDD
     - 9.521 mV (0.7934%)
     - ``g_region[1].u_clock_mux/u_mux`` at (839.05, 1648.46), in the band at its centre
   * - shift, slot 4
     - VSS
     - 17.150 mV (1.4292%)
     - ``FILLER_301_3469`` at (1669.44, 2218.86), in the band's top row at its east end

``scripts/ir_maps.py`` draws the maps and writes these figures to ``doc/images/ir_summary.tsv``. It reads the voltage
files of both levels' sign-off runs and of their shift runs, the top's slots from ``scripts/shift_ir.tcl`` and the
final DEF of both levels, and it stops with a message if any of them is missing or belongs to another run.
``scripts/integration_figures.py`` takes the table above from that summary. It stops if the summary was drawn from
other databases or drops than the sign-off run that it reads, or if the pictures' scale does not fit the summary.


Scan test
---------

The block has 20 scan chains, four per region, and each chain has its own ``scan_in`` and ``scan_out`` pin. In shift
the five regions take the edges of ``test_clk`` in turn, so that no two regions switch on one edge. Counting the first
rising edge with ``scan_en`` high as edge 0, region k takes edges k, k + 5, k + 10 and so on.

.. list-table:: Stagger order (chain definitions of the top, build of commit 6886012)
   :header-rows: 1
   :widths: 10 26 14 22 28

   * - Slot
     - Region
     - Chains
     - Flip-flops per chain
     - Edges of ``test_clk``
   * - 0
     - ``u_histogram_0``
     - 0 to 3
     - 81, 83, 81, 81
     - 5m
   * - 1
     - ``u_histogram_1``
     - 4 to 7
     - 81, 83, 81, 81
     - 5m + 1
   * - 2
     - ``u_histogram_2``
     - 8 to 11
     - 81, 83, 81, 81
     - 5m + 2
   * - 3
     - ``u_histogram_3``
     - 12 to 15
     - 81, 83, 81, 81
     - 5m + 3
   * - 4
     - top
     - 16 to 19
     - 1,988, 1,988, 1,987, 1,987
     - 5m + 4

One shift cycle is five periods of ``test_clk``, in which every region shifts once. The longest chain has 1,988
flip-flops, so a full load takes 1,988 shift cycles, which is 99.40 us at 100 MHz. Your test controller must keep to
this sequence:

#. With ``clk`` and ``test_clk`` stopped low, set ``test_mode`` to 1, hold ``rst_n`` high, and then start
   ``test_clk``.
#. Put the first bit of every chain on its ``scan_in``, and raise ``scan_en`` between two edges of ``test_clk``.
#. Change every ``scan_in`` once per shift cycle, within 4.0 ns after edge 5m + 4, and hold it until the same edge of
   the next cycle.
#. Sample every ``scan_out`` after edge 5m + 4 and before edge 5m + 5.
#. Lower ``scan_en`` only after edge 5m + 4 and before the next edge, so that every region has taken the same number
   of shift edges. With ``scan_en`` low, every region captures on every edge.

In ``test_mode`` each region takes its reset straight from ``rst_n`` through a reset multiplexer, not through its
synchronizer. The reset then reaches every register without being resynchronized, so change ``rst_n`` only while
``test_clk`` is stopped. The functional outputs come from flip-flops on the chains, so during shift they carry
shifted data, ``obs_valid`` and ``reg_ack`` included. Your chip must ignore them in test.

The chain definitions with their stagger order are kept in ``views/chains/obstacle_extractor.chains``, and the
partition's own in ``views/chains/disparity_histogram.chains``. The scan stage of the flow writes them, and the
hand-off carries them. After its comment lines, the top's file has a line ``stagger slot 0 u_histogram_0 slot 1
u_histogram_1 ... slot 4 top`` that names the region of each slot in the order of the ``test_clk`` edges. Each chain
then has a header line with its number, its ``scan_in`` and ``scan_out`` pins, its length, its region and its slot,
followed by its flip-flops from ``scan_in`` to ``scan_out`` as named in the database. The format is given under Scan
in the Interface chapter, and the protocol under Shift protocol in the Specification chapter.


Views and rebuilding
--------------------

The repository builds every view from its own checkout with the installed tools. Run the commands from the
repository's root, with ``THREADS`` set to the number of threads each OpenROAD stage may use.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Command
     - What it does
   * - ``make signoff``
     - Builds both levels to GDS, with the partition's LEF and Liberty, then runs the sign-off of both levels and of
       their shift-power variants, the scan shift simulation through every chain, the four-state reset check, flat
       timing across the levels in every mode and of ``scan_en`` at both corners, the physical figures, the shift IR
       by slot, the IR budget across the levels and the floorplan rules. Each step leaves its verdict and log in
       ``build/signoff/steps/``.
   * - ``make handoff``
     - Writes the hand-off views of both levels (see below).
   * - ``python3 scripts/ir_maps.py``
     - Draws the IR maps and their summary into ``doc/images/`` from the runs of ``make signoff``.
   * - ``python3 scripts/integration_positions.py --commit C``
     - Prints the pin, tap and macro tables of this chapter from the final DEF of both levels in ``build/``, with
       the die, channel, band and partition pin figures of the text. C is the commit that the captions name.
   * - ``python3 scripts/integration_figures.py --commit C --build-commit B``
     - Prints the clock arrival, static drop, power and IR worst point figures of this chapter from the runs of
       ``make signoff`` in ``build/signoff`` and the summary of the IR maps. C is the commit at which the sign-off
       ran and B that of the build it signed off. With ``--write`` it puts them into this chapter.
   * - ``make gds-obstacle_extractor``
     - Builds the top to GDS, after the partition.
   * - ``make PARTITION_FROZEN=1 gds-obstacle_extractor``
     - Builds the top against the partition's views, chain file and GDS as they stand in the build folder.

``make handoff`` writes both levels' views from their final databases and extracted wires into ``build/handoff/``.
LEVEL stands for ``obstacle_extractor`` or ``disparity_histogram``.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 40 60

   * - File
     - View
   * - ``LEVEL.odb``, ``LEVEL.gds``
     - OpenROAD database and GDS
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Liberty timing model at each corner
   * - ``LEVEL.v``, ``LEVEL_power.v``
     - netlist without and with supply pins
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - extracted wires at each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_capture.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode
   * - ``LEVEL.chains``
     - chain definitions with their stagger order
   * - ``manifest.tsv``
     - every file with its size and hash, and the commit it was built from

Each SDC file is written from its mode's constraints on the built clock tree. Its port delays therefore already refer
to the register pin that stands for the mean clock arrival, and you can read it without the project's other
constraint files.


Status
------

Release 1.0 is commit 2c8d90e (``doc/release.rst``). The pin, tap and macro positions and the stagger table come from
the build named in their captions, and the other figures in the chapters above come from the sign-off run named in
the introduction: ``make signoff`` of the release run, a clean checkout of 2c8d90e with an empty ``build/``.

The partition is signed off (``SIGNOFF PASS``, 32 checks, also at the release bars). The top passes 30 checks, among
them DRC, LVS, routing, antenna, every electrical limit, clocks, gate-level simulation, power and IR, and its timing
on the partitions' views is met in every mode at every corner (setup +0.140 ns in ``func`` at the slow corner, hold
+0.056 ns at the fast corner). The scan shift simulation through all 20 chains, the reset check, flat timing across
the levels in all six runs (setup +0.008 ns in ``func`` at the slow corner), the physical figures, the floorplan rules
and the IR budget across the levels (functional 1.124%, shift 1.567% of 2%) pass.

The top is not signed off: its bench catches 23 of the 30 mutants of the full draw, against a bar of 26. That is a
miss of the verification, not of the layout, and the views above are those of the release run. Three of the seven
survivors change no output, as ``make proofs`` shows, but sign-off's own prover leaves them undecided. The register clock
spread at the top (1.050 ns at the slow corner) is not reduced either. The port budgets hold: the port registers stand
within 0.411 ns of their mean arrival (at most 0.5 ns).
