slice-r01
=========

First placement of the slice on the synthesized netlist (49,536 cells, 8,617 registers,
20,046.5 um2 with macros), through floorplan, grid, scan swap, timing-driven global
placement, scan stitch, design repair and detailed placement. The outline (248.400 x
142.560 um) came from an estimated cell area of 8,400 um2, the synthesized 6,474 um2 times
1.3.

Placement met the utilization target at 62.10% but missed setup by far::

   worst slack max -239.2
   tns max -369124.3
   placed: cells and taps 8418.1 um2, macros 13572.4 um2, core 35411.9 um2

The worst paths ran from ``rst_n`` (500 ps input budget) through the reset synchronizer's
test-mode bypass into the synchronous resets of ``u_slots``, and from ``u_lines.rir_slot``
to a line macro's ``ce_in``, through about 25 gates with several weak drivers on long
wires (an INVx1 at 127 ps slew). None of this was repaired, because the stock placement
stage repairs only slew and capacitance.

A setup repair on the placed database (the flow's own post-placement repair step) took
the same layout to:

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After setup repair
   * - WNS (ps)
     - -239.2
     - -82.0
   * - TNS (ns)
     - -369.1
     - -41.8
   * - Cells and taps (um2)
     - 8,418.1
     - 8,110.4
   * - Utilization
     - 62.10%
     - 61.23%

The fix that followed puts the setup repair into the placement stage
(``flow/place_repair.tcl``) and derives the outline again from the repaired area,
8,110 um2. The remaining misses are the 64-slot find-first of ``u_slots``, the ray state
of ``u_rays`` and ``u_issue``, all logic some 20 gates deep. Global routing was not run,
so no overflow or DRC figure exists.
