Brownsea-NPF integration notes
==============================

Brownsea-NPF is delivered as one hard block, ``npf``, of 789.264 x 394.740 um. It is placed R0 with its west edge
facing the node cache and its east edge facing the traversal unit, and the coordinates below are measured from its
south-west corner in that orientation. The six slices inside it are hardened copies of ``npf_slice`` and need nothing
from the chip. ``make handoff``, run after ``make signoff``, collects the views and results of both levels into
``build/handoff``.

Hand-off files
--------------

Each level has a folder named after it (``npf`` and ``npf_slice``), and ``LEVEL`` below stands for that name. The top's
files are enough to place, route and time the block. The slice's files are the ones that the top was built and signed
off with. They are also needed for a flat netlist or flat parasitics, because ``npf.v`` and ``npf.spef`` stop at the
six ``npf_slice`` instances. ``npf.gds`` contains the slice's layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL/LEVEL.odb``
     - routed database
   * - ``LEVEL/LEVEL.def``
     - routed layout in DEF
   * - ``LEVEL/LEVEL.gds``
     - layout with the standard cells merged in, in which the SRAM macros are referenced by name only, because the
       kit has no layout for them
   * - ``LEVEL/LEVEL.v``
     - routed netlist with scan chains and clock trees, without supply pins, taps or fillers
   * - ``LEVEL/LEVEL.spef``
     - parasitics extracted from the routed layout
   * - ``LEVEL/LEVEL.lef``
     - abstract with the outline, signal and supply pins and the obstructions
   * - ``LEVEL/LEVEL_slow.lib``
     - timing view at SS (0.63 V, 100 C), from the routed layout and its parasitics, written without port drivers
   * - ``LEVEL/LEVEL_typical.lib``
     - timing view at TT (0.70 V, 25 C), written the same way
   * - ``LEVEL/LEVEL_fast.lib``
     - timing view at FF (0.77 V, 0 C), written the same way
   * - ``LEVEL/LEVEL_CORNER_clock.txt``
     - mean ``clk`` arrival from the level's own pin at the corner of the view of the same session, nominal and
       without a port driver: at the slice over its registers, at the top over its registers and the six slice
       clock pins, since the slices are timing views there (the block's mean is in section Clocks)
   * - ``LEVEL/LEVEL_func.sdc``
     - func mode constraints as sign-off reads them, written against the routed netlist with the reference pins and
       budgets resolved and the clocks propagated
   * - ``LEVEL/LEVEL_shift.sdc``
     - shift mode constraints, written the same way
   * - ``LEVEL/LEVEL_capture.sdc``
     - capture mode constraints, written the same way
   * - ``LEVEL/LEVEL_signoff.json``
     - sign-off report, with the verdict, the figures of each check and the SHA-256 of each input file
   * - ``LEVEL/LEVEL_signoff_ir_VDD.log``
     - sign-off's static IR drop of VDD, at the mean power of sign-off's own workload run
   * - ``LEVEL/LEVEL_signoff_ir_VSS.log``
     - sign-off's static IR drop of VSS, written the same way
   * - ``LEVEL/LEVEL_ir_RUN_RAIL.log``
     - the project's static IR drop of rail ``RAIL`` (``VDD``, ``VSS``) at this level for the run ``RUN``
       (``workload`` for full load, ``idle``, ``one_slice``), at 1.0 and 1.25 times the run's power
   * - ``npf/npf_bumps.toml``
     - the bump feed points of both rails, five a bump, as the IR figures use them
   * - ``power/ratios.txt``
     - standard-cell power of the full-load, idle and one-slice runs at TT on the routed netlists, and their ratios to
       full load
   * - ``power/sram.txt``
     - SRAM power for IR, from the access rates of the full-load run
   * - ``power/RUN_power.log``
     - power report of the run, for ``RUN`` in ``workload`` (full load), ``idle`` and ``one_slice``
   * - ``power/RUN_sram.tsv``
     - clock edges, enables, reads and writes of each SRAM instance in the run
   * - ``power/sram_power.tsv``
     - access rate and IR power of each SRAM instance in the full-load run
   * - ``power/sram_macro_mw.toml``
     - SRAM power of each macro type that sign-off's IR drop adds, set by its largest instance
   * - ``power/ir_summary.txt``
     - the project's static IR drop of both levels and their sum against the 3% limit
   * - ``SHA256SUMS``
     - SHA-256 of every other file in the folder

The hand-off is refused when a file that the sign-off report lists as its input has changed since the run, so each
report belongs to the layout beside it.

Pins and routing
----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Stretch (um)
   * - ``nc_*``
     - west
     - M4, M6
     - y = 149.5 to 225.3
   * - ``tu_*``
     - east
     - M4, M6
     - y = 149.5 to 225.3
   * - ``clk``
     - north
     - M5
     - x = 394.7
   * - scan ports of chains 0 to 15
     - north
     - M3, M5
     - x = 112.2 to 150.9
   * - scan ports of chains 16 to 31
     - north
     - M3, M5
     - x = 283.7 to 322.5
   * - scan ports of chains 32 to 47
     - north
     - M3, M5
     - x = 638.4 to 677.1
   * - ``rst_n``, ``reg_*`` (``reg_clk`` and ``reg_rst_n`` included), ``scan_en``, ``test_mode``
     - north
     - M3, M5
     - x = 343.9 to 478.2
   * - scan ports of chains 48 to 55
     - north
     - M3, M5
     - x = 479.8 to 505.4

The west and east pins lie within the height of the spine between the slice rows (Brownsea-NPF floorplan, section
Block). The block routes its signals on M2 to M7 and its supply grid up to M9, so the abstract obstructs M1 to M9 over
the whole outline, apart from a notch in front of each signal pin on the pin's layer. The chip routes nothing across
the block on those layers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func and capture
     - Period in shift
     - Domain
   * - ``clk``
     - 833 ps (1.2 GHz)
     - 10 ns
     - slices and top, except the register port front end
   * - ``reg_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - register port front end

The two clocks are asynchronous to each other. The timing views include the block's clock insertion delay in every arc
and give it at each clock pin as its minimum and maximum clock tree path, here at a 40 ps transition on the pin. The
mean arrival over the block's registers, the slices' registers included, is that of the flat clock arrival check
(``make clock-arrival``, nominal, with the ``BUFx4_ASAP7_75t_R`` driver of the functional constraints). The tolerance
covers every register of the block. These figures changed after release 1.0, whose mean at SS was 832 ps, and whose
clock pin stood at x = 263.1 um.

.. list-table::
   :header-rows: 1

   * - Corner
     - View
     - ``clk`` min / max (ps)
     - ``clk`` mean over the block's registers (ps)
     - ``reg_clk`` min / max (ps)
   * - SS
     - ``npf_slow.lib``
     - 532 / 609
     - 584 +- 29
     - 131 / 143
   * - TT
     - ``npf_typical.lib``
     - 415 / 473
     - 449 +- 23
     - 98 / 110
   * - FF
     - ``npf_fast.lib``
     - 343 / 395
     - 373 +- 21
     - 79 / 91

The chip's tree must reach ``clk`` and ``reg_clk`` earlier than the chip's registers at the block's ports by the
block's insertion delay, so that the registers on both sides of a port are clocked together. A clock tree tool does so
when it takes each pin as a sink with the view's clock tree path delays. At SS the ``clk`` insertion delay is about
three quarters of a period. A tree that ends at the pins without this offset clocks the block's registers that much
later than the chip's, which fails hold on the inputs and setup on the outputs. A chip balanced for release 1.0 must
be balanced again: its offset is about 250 ps larger than these figures need at SS.

Port budgets
------------

Each budget is the delay outside the block, for inputs and outputs alike, counted from the mean clock arrival at the
block's registers of the port's clock. The least delay outside is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func and capture (ps)
     - shift (ps)
   * - ``nc_*``
     - ``clk``
     - 330
     - 4000
   * - ``tu_*``
     - ``clk``
     - 375
     - 4000
   * - ``reg_*`` but ``reg_clk``
     - ``reg_clk``
     - 2500
     - 4000
   * - ``scan_in[54:0]``, ``scan_out[54:0]``
     - ``clk``
     - not timed
     - 4000
   * - ``scan_in[55]``, ``scan_out[55]``
     - ``reg_clk``
     - not timed
     - 4000
   * - ``rst_n``
     - ``clk``
     - asynchronous in func, held in capture
     - 4000
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - held (see Test)
     - 4000

The figures are those of the Brownsea-NPF timing constraints (section Top budgets), and the register port's is also
given in the Brownsea-NPF interface specification (section Register port). ``reg_rst_n`` is asserted asynchronously,
and in func sign-off gives its wire the register port budget. ``nc_req_ready`` acts in the cycle in which it is given,
so it is the one input that is not registered at its pin. Its budget must hold through the selection of the request
output buffer that it drives. The scan ports carry no test data outside shift.

Resets and the node cache
-------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Minimum length
   * - ``rst_n`` (active low)
     - the whole ``clk`` domain
     - 15 ns (18 ``clk`` cycles, 3 ``reg_clk`` cycles)
   * - ``reg_rst_n`` (active low)
     - the register port front end in the ``reg_clk`` domain
     - 15 ns

Both resets are asserted asynchronously and released through two-flop synchronizers into both domains, and both
clocks must run during a reset (Brownsea-NPF interface specification, section Resets). After the release of
``rst_n``, ``tu_push_ready``, ``tu_pop_ready`` and ``nc_req_valid`` stay low for 6 or 7 ``clk`` cycles. After the
release of ``reg_rst_n`` the requester starts again with ``reg_req`` low.

The node cache must not hold a request of the block across a reset of the ``clk`` domain alone. It is reset with the
block, or it drains every taken request before ``rst_n`` is asserted. A return issued before such a reset would land
in a slot that is reused after it, and the 11-bit tag cannot tell the two apart. The block ignores returns from the
assertion of ``rst_n`` until ``nc_req_valid`` can rise again, so no return may be given without a request of the block
in flight (Brownsea-NPF interface specification, section Node cache return).

Supply
------

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, which run north to south over the whole outline, a VSS
and VDD pair under each column of the bump array. M8 straps run east to west under each bump row.

.. list-table::
   :header-rows: 1

   * - Straps
     - Width (um)
     - ``VSS`` centres (um)
     - ``VDD`` centres (um)
   * - M9, columns i = 0 to 15
     - 1.92
     - x = 20.2 + 50 i
     - x = 28.2 + 50 i
   * - M8, rows j = 0 to 7
     - 1.92
     - y = 20.2 + 50 j
     - y = 28.2 + 50 j

The chip's grid connects to the block through a 16 x 8 array of bumps at 50 um pitch, VDD and VSS in a checkerboard.
Bump (i, j) is VDD where i + j is even and is centred where the VDD straps of its column and row cross, at
(28.2 + 50 i, 28.2 + 50 j). The other bumps are VSS, centred at (20.2 + 50 i, 20.2 + 50 j). Each 16 um pad lands on the
M9 strap of its own net. The IR drop figures of both sign-off and the project take every bump as an ideal source at
0.7 V, fed at five points 3 um apart along its strap, and hold only for bumps at those positions.

The static drop of each rail, measured from the bumps with both levels added, is held within 3% at 1.25 times
full-load power, which is 2.4% at full-load power. Of this the top takes 1.8% and the slice 0.6% (Brownsea-NPF design
plan, section Power and IR). Sign-off checks these shares at the power of its own workload run, the project's IR check
at the power of the full-load, idle and one-slice windows (``LEVEL_ir_RUN_RAIL.log`` and ``power/ir_summary.txt``).
The drop in the chip's grid up to the bumps comes on top of these figures.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Resets
   * - func
     - 0
     - 0
     - asynchronous, released through the synchronizers
   * - shift
     - 1
     - 1
     - timed as inputs
   * - capture
     - 0
     - 1
     - both held at 1

``test_mode`` at 1 bypasses the reset synchronizers, so the tester holds both resets inactive through the capture
pulses and moves them only at shift speed. The scan chains are mux-D and each holds one clock domain. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``, and the lengths are those that ``npf.v`` stitches.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Runs through
     - Flip-flops
   * - 0 to 47
     - ``clk``
     - ``u_slice_s`` for chains 8 s to 8 s + 7
     - 945, or 946 in chains 3, 7, 11 and every fourth one up to 47
   * - 48 to 54
     - ``clk``
     - the top
     - 883 in chain 48, 884 in the others
   * - 55
     - ``reg_clk``
     - the top's register port front end
     - 73

Every stage of a chain inverts, because the kit's scan flip-flop has only an inverted output, so a chain of odd length
returns a pattern inverted.

Figures that rest on the SRAM models
------------------------------------

The SRAM timing views are typical only and are derated by 10% at every corner. Every path through an SRAM, and each
level's timing views, power and IR drop, is therefore an estimate.
