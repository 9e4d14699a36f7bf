Brownsea-NPF integration notes
==============================

Brownsea-NPF is delivered as one hard block, ``npf``, of 789.264 x 394.740 um, to be placed R0 in the shader core's
strip with its west edge facing the node cache and its east edge facing the traversal unit. The six slices inside it
are hardened copies of ``npf_slice`` and need nothing from the integrator. ``make handoff``, run after
``make signoff``, collects the views of both levels into ``build/handoff``.

Hand-off files
--------------

Each level has a folder of its own (``npf`` and ``npf_slice``). The slice's views are the ones that the top was built
and signed off with. They are not needed to place the top.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.odb``, ``LEVEL.def``
     - routed database, and the same layout as DEF
   * - ``LEVEL.gds``
     - layout with the standard cells merged in. The SRAM cells are empty, as the kit ships them.
   * - ``LEVEL.v``
     - routed netlist with scan chains, clock trees and supply-free cells
   * - ``LEVEL.spef``
     - parasitics extracted from the routed layout
   * - ``LEVEL.lef``
     - abstract: outline, signal pins and the obstructions of every routing layer that the level uses
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF from the routed layout and its parasitics, one corner a session, written from
       constraints without port drivers
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
     - constraints of each mode as sign-off reads them, written out against the routed netlist with every reference
       pin and budget resolved and the clocks propagated
   * - ``power/``
     - power of the full-load, idle and one-slice runs at TT on the routed netlists, their SRAM accesses, and the SRAM
       power that sign-off adds for IR drop
   * - ``signoff/``
     - the sign-off report of each level and its IR drop on each rail
   * - ``SHA256SUMS``
     - digest of every file above

The hand-off refuses a sign-off report whose input files have changed since its run, so the report always belongs to
the layout beside it (``make report-inputs-bad`` shows the refusal on a report whose DEF digest was altered). The GDS
carries the time at which it was written, so a rebuilt level needs its sign-off run again before the hand-off.

Pins and routing
----------------

The node cache pins are on the west edge and the traversal unit pins on the east edge, on M4 and M6, within the height
of the spine (Brownsea-NPF floorplan, section Pins of the block). The clock, resets, register port, test controls and
scan ports are on the north edge, on M3 and M5. Signals inside the block use M1 to M7 and its grid uses M7 to M9, so
the abstract obstructs M1 to M9 over the whole outline and the chip routes nothing across the block.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide, which run north to south across the whole
outline in VDD and VSS pairs 8 um apart, one pair under each column of the 50 um bump array (VSS at x = 19.4 um and
VDD at x = 27.4 um, then every 50 um). M8 straps of the same pitch cross them under each bump row. A bump of either net
in the checkerboard therefore lands on a strap of its own net, and the IR drop figures of the sign-off report assume
that the chip feeds the straps at exactly those bump positions. The top's share of the drop limit is 1.8% at
full-load power and the slice's 0.6% (Brownsea-NPF design plan, section Power and IR).

Clocks, resets and the node cache
---------------------------------

``clk`` (833 ps) and ``reg_clk`` (5 ns) are asynchronous to each other. The timing views carry the block's own clock
insertion delay in every arc, so the chip's tree ends at the ``clk`` and ``reg_clk`` pins.

Each reset must be held for at least 15 ns with both clocks running (Brownsea-NPF interface specification, section
Resets). The node cache must not hold a request of the block across a reset of the ``clk`` domain alone: it is reset
with the block or drains every taken request first (Brownsea-NPF interface specification, section Node cache return).

``nc_req_ready`` is the one input that is not registered at its pin: it selects hold or advance of the request
output buffer, so its 330 ps budget must hold through that selection into the buffer's registers.

Test
----

The 56 scan chains run from ``scan_in[55:0]`` to ``scan_out[55:0]`` with ``scan_en`` and ``test_mode`` at 1, at
100 MHz. Chains 0 to 54 are in the ``clk`` domain and chain 55 in the ``reg_clk`` domain. Every stage of a chain
inverts, because the kit's scan flip-flop has only an inverted output, so a pattern leaves a chain inverted when its
length is odd. The chain lengths are in the scan shift check's output (``make scan-shift-npf``).

Figures that rest on the SRAM models
------------------------------------

The SRAM timing views are typical only and are derated by 10% at every corner, so every path through an SRAM, and
each level's timing view, power and IR drop that include them, is an estimate.
