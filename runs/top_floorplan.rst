Top floorplan: where the memory stack stands
============================================

The first routed top (``top_backend.rst``) kept its two memories back to back
16 rows below the band's north edge, at its east end. Global routing left an
overflow of 1,991, and the detailed router could not clear it. This record
follows the trials that moved the stack, each judged at global routing, and
the floorplan that came out of them.

Cause
-----

The overflow of the kept floorplan lay over the stack and in the strip above
it. Sorting the congestion report's entries by region and net name showed
which wires they were:

.. code-block:: text

   region                      overflow   vertical   entries, most frequent nets
   strip above the stack            112         21   rd_data 201, queue push_data 144
   over the stack                 1,407      1,180   rd_data 1,246, clock nets 315
   rows below the stack              68         50   rd_data 54

The north-east partition's read data (128 pins) cross the stack upright to
the readout sequencer below it. A memory as drawn blocks Metal1 to Metal4,
and its pins lie along one long edge, so an upright crossing has only
TopMetal1 (3.28 um pitch, shared with the grid). Every partition's pins lie
at the east end of its edge facing the band (x = 523 to 820 um and 1354 to
1652 um at both rows), which leaves no 784 um stretch of either edge free for
a memory as drawn: the stack covers some partition's pins wherever it stands
along an edge.

Trials
------

Each trial changed one setting in a copy of the flow at commit 82847c4 and
ran from the floorplan to global routing (20 rounds, no repair) at three or
four threads, from the same synthesized netlist.

.. list-table::
   :header-rows: 1

   * - stack
     - setting
     - overflow
     - wire (m)
     - WNS / hold on the global routes (ns)
   * - north-east, 16-row strip (kept until now)
     - as committed
     - 1,991
     - 6.16
     - -5.879 / -2.919
   * - halfway up the band, east end
     - ``memory_stack_row middle``
     - 26,431
     - 7.94
     - -24.478 / -8.836
   * - north-east, memories facing a 24-row channel
     - ``memory_channel_rows 24``
     - 8,630
     - 7.51
     - -20.515 / -3.502
   * - north-east, 130 um from the east end
     - ``memory_inset 130``
     - 3,525
     - 5.79
     - -4.185 / -0.951
   * - north-east, 250 um from the east end
     - ``memory_inset 250``
     - 4,651
     - 5.64
     - -2.834 / -1.692
   * - upright at the west end
     - ``memory_stack_column west``
     - 0
     - 5.41
     - -0.765 / -0.018

A stack across the middle of the band (``memory_stack_column middle``)
stopped in placement: it covers the clock multiplexers and gates, which
stand fixed at the band's centre (``DPL-0033``). It was not taken further.

With the stack moved from the east end, the overflow stayed over the stack
and at the partitions' pin edges, and the rest of the band was clear. Moving
it halfway up the band or opening a channel between the memories made the
stack taller and pushed the east half's logic west, where the band's middle
overflowed instead.

Upright stack
-------------

Turned by 90 degrees, both memories stand side by side at the band's west
end, 784 um tall, the outer one (the register port's table) facing a 60 um
strip along the west edge and the inner one (the record queue) facing the
band. No partition has pins there, and wires cross the stack on Metal5,
whose tracks run across it. The memories' supply pins then run across the
die, so the grid crosses them with TopMetal1 stripes laid under the TopMetal2
straps (the same width, spacing and pitch), joined down to the pins' Metal4
and up to TopMetal2. ``check_power_grid`` found every shape of both nets
connected on the trial's grid.

The kit's memory views allow the turn (``SYMMETRY X Y R90``).

Repair on the global routes
---------------------------

On the kept floorplan, repair on the global routes followed by a second,
complete global route (in place of the incremental reroute, which did not
end) changed little, because the long wires came from detours that the
repair cannot remove:

.. code-block:: text

                          overflow   WNS (ns)   TNS (ns)   hold (ns)
   first global route        1,991     -5.879     -410.1      -2.919
   after repair, routed       2,238     -6.355     -267.5      -3.185

With the upright stack the repair is on (``groute_repair``), now with hold
repair too, since the routes no longer detour.
