Brownsea-NPF design plan
========================

Brownsea-NPF sits between the node cache and the traversal unit of one shader core's ray-tracing unit. It keeps an
eight-entry traversal stack for each of 384 rays, scans the entries below each ray's top and fetches their 64-byte node
lines before the traversal unit pops them, so that a pop is normally answered from a local line buffer in a fixed six
cycles. It is built in ASAP7 at 1.2 GHz as six hardened slice partitions of 64 rays each under one top level. The
ports, registers and their behaviour are given in the Brownsea-NPF interface specification. This plan gives the
organization, the schedule, the floorplan and clocking, and derives the main sizes and margins. The documents
Brownsea-NPF slice micro-architecture, Brownsea-NPF top micro-architecture, Brownsea-NPF constraints and Brownsea-NPF
floorplan complete it.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned own cells
     - Sign-off configuration
   * - top
     - ``npf``
     - 1
     - 30,000
     - ``signoff/npf.toml``
   * - partition
     - ``npf_slice``
     - 6, ``u_slice_0`` to ``u_slice_5``
     - 45,000 at ``LANES`` = 4
     - ``signoff/npf_slice.toml``

``LANES``, the number of scan lanes in a slice, is the sizing parameter (2 to 4). It is set in the slice RTL and
never overridden at instantiation.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.833 ns
     - slices and top, except the register port front end
   * - ``reg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - register port handshake

The timing modes are ``func``, ``shift`` (``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns) and ``capture``
(``scan_en`` = 0, ``test_mode`` = 1, functional periods). Setup is timed at SS (0.63 V, 100 C), hold at SS and FF, with
25 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation. The SRAM views are typical only and take a 10%
derate, so every figure that rests on them is an estimate.

Slice organization
------------------

A ray ID is 9 bits: bits [8:6] select the slice and bits [5:0] the ray ``r`` within it. Bits [1:0] of ``r`` select
the ray's stack macro and its line bank, so each stack macro and each line bank serves the same 16 rays.

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Per slice
     - Organization
   * - stack
     - ``fakeregfile_128x64`` (1R1W) behind ``npf_stack_ram``
     - 4
     - row ``{r[5:2], index[2:0]}``, 16 rays of 8 entries
   * - line buffer
     - ``fakeram7_64x256`` (1RW) behind ``npf_line_ram``
     - 8
     - 4 banks of 2 macros, a line split in two 256-bit halves, 64 slots a bank

The block's own record of each ray's lines is kept in flip-flops, because the stack macro's only write port belongs to
pushes. Per ray it holds the stack depth (0 to 8), an outstanding-pop bit and four line records, each with a state
(requested, arrived, held), the stack index, the slot and a popped bit. The node cache tag is
``{slice[2:0], bank[1:0], slot[5:0]}``, so a return is written to its slot without a lookup. Sixteen rays with at most
four lines each fill a bank's 64 slots exactly, so a bank never overflows.

Schedule
--------

Pop
~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Pop that finds its line
   * - k
     - pop on ``tu_pop_*``, taken at the edge that ends the cycle
   * - k+1
     - east ingress register
   * - k+2
     - spine dispatch register, or padding register for the nearer columns
   * - k+3
     - slice input register; depth and line records read from flip-flops, early-pop and empty-stack rules applied,
       stack row and line bank slot sampled by the macros at the end of the cycle
   * - k+4
     - macro read data, forwarding from the return input register or write buffer
   * - k+5
     - slice output register (ray, entry, line), zero when not valid
   * - k+6
     - spine delivery register, the OR of the six slices
   * - k+7
     - east output register drives ``tu_line_*``

The latency from the edge that takes the pop to the rise of ``tu_line_valid`` is 6 cycles against the limit of 8, which
leaves two cycles in hand for a later repipelining of the spine. A pop whose line is requested but not arrived, or
that becomes a demand request, is put in the slice's pending table with its entry and leaves an empty delivery slot.
The slice raises its replay request in every cycle in which a pending pop has its line arrived or held. The east
ingress then takes one cycle from the pop port and sends a replay token for that slice down the pop path, and the
slice delivers the kept entry with its line on the same schedule.

Push
~~~~

A push takes the pop's path to the slice input register. In the lookup cycle it raises the depth, and one cycle later
its entry is written to the stack macro from a write register. A stack read of the row held in the write register
takes its data from that register, so a pop and a push of one ray, in either order or in one cycle, never read and
write one row in the same cycle.

Return
~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Return
   * - j
     - on ``nc_rsp_*``
   * - j+1
     - west return register
   * - j+2
     - spine return register of the slice's column (one copy for each of the three columns), which drives the
       slices of that column
   * - j+3
     - slice return input register; the record becomes arrived, forwarding to a pop looked up in this cycle
   * - j+4 and later
     - written to the bank when no delivery reads it, through a two-entry write buffer; the record becomes held

A pop taken in cycle k is looked up in cycle k+3, so it finds a line that returned in cycle k or earlier.

Request
~~~~~~~

The scan lanes read candidate entries from their stack macros in cycles when no pop reads that macro, and hand them to
the slice's issue stage. The issue stage sends at most one request a cycle, a demand before any prefetch, with the slot
taken from a first-free register that each bank computes a cycle ahead. Requests cross the spine in one register stage
to the slice's demand queue (two entries) or prefetch queue (four entries) near the west edge. Credits for both queues
return to the slice. The arbiter grants one head a cycle into a two-entry output buffer that drives ``nc_req_*``.

Floorplan
---------

The die is 2:1, long east to west, with the node cache on the west, the traversal unit on the east and the register
port on the north. The slices stand in three columns of two, west (``u_slice_0`` north, ``u_slice_1`` south), middle
(2, 3) and east (4, 5), around a spine that runs the full width between the rows. North-row slices are placed R0 and
south-row slices MX, so every slice's bus pins face the spine.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - slices
     - 3 columns x 2 rows, 252.7 x 145.3 um each (placed run slice-r06; 237 x 134 um planned)
     - six ``npf_slice`` partitions
   * - spine
     - full width, 80 um high
     - request queues and arbiter at the west end, return pipeline, dispatch, delivery merge, east ingress and output
       registers at the east end, configuration
   * - north strip
     - full width, 20 um high
     - register port front end, buffers of the north pins
   * - plain channels
     - 12 um between columns
     - routing only, no cells

Spine height
~~~~~~~~~~~~

West of the middle column the spine carries the return bus (525 wires), the delivery bus (587), the six slices'
request paths (6 x 60) and the dispatch (about 150), about 1,500 horizontal wires at its busiest cut. ASAP7's
horizontal routing layers above the cells are M4 (48 nm pitch, 20.8 tracks a micrometre) and M6 (64 nm, 15.6 tracks),
36.4 tracks a micrometre together. 1,500 wires need 41 um of fully used tracks. At about half of the tracks usable,
after the power straps and the cells' own wiring, the spine needs about 80 um.

Slice outline
~~~~~~~~~~~~~

A line macro is 33.25 x 46.8 um with all 521 signal pins on one 46.8 um edge. The eight line macros stand in four
columns of two against the spine edge, 133 um of it, in facing pairs: MY at the west side, an R0 and MY pair back to
back in the middle and R0 at the east side. The write buffers and read registers sit in the two channels between
facing pin edges, open to the spine edge, with room for the hold buffers that the SRAM inputs need. The four stack
macros (8.36 x 33.6 um) stand along the far edge next to their lanes, and the ray records, lanes and issue logic fill
the rest. Utilization is counted as sign-off counts it, cells, taps and macros over the core area. The twelve macros
take 13,570 um2. The outline is derived from the placed and repaired slice area after the first synthesis, scan flops,
hold buffers and timing repair included, so that the routed slice is at 62%, and is frozen with the RTL
(Brownsea-NPF floorplan, section Slice outline, gives the derivation and the figures).

Pins
~~~~

The slice's bus pins are on its spine edge. At the top the west pins (``nc_*``) and east pins (``tu_*``) lie within
the spine's height, since the top cannot route horizontally over a slice, and the register port, clocks, resets and
scan ports lie on the north edge.

Clocking
--------

The clock enters at the north edge over the middle of the block, runs down over the middle column to the middle of
the spine and reaches each slice's clock pin on its spine edge. The top's tree is balanced against the slices'
insertion delay from their timing views. A slice's clock pin stands on its spine edge as near as the line macros allow
to the centroid of its registers, and its slice gate above it. Inside a slice, the SRAM clock pins hang on the register
tree behind their own access gates, not on a separate macro tree. At both levels every gate is placed at the centroid
of its sinks before the tree is built, and the trees are built of LVT buffers. The block's insertion at SS is at most
600 ps, a slice's 350 ps, and the block's registers lie within 100 ps of each other. The Brownsea-NPF floorplan,
section Clock of each level, derives the structure from the floorplan.

Clock gates are ``npf_clock_gate`` instances on an ICG cell with the test enable on ``scan_en``: a gate for the slice,
one for each lane, gates on the ray records and on every pipeline register with a valid. Gate enables that depend on
occupancy, which is known late in the cycle, come from flip-flops computed a cycle ahead. The slice gate's enable is
the OR of next-state occupancy, the top's wake signal (a push, pop, replay token or return dispatched towards the slice,
taken one stage ahead in the spine) and any valid in the slice pipeline, so the first push after idle and the last line
before idle are clocked. Every SRAM clock is gated by its own access, because the macro's Liberty charges 1.345 pJ on
every clock edge whatever its chip enable does. At least 92% of the flip-flops are behind clock gates.

Power and IR
------------

The limit is 3% static drop per rail at 1.25 times full-load power, which is 2.4% at full-load power. Drops of the
levels add, so the slice takes 0.6% and the top 1.8%. The top's grid runs on M7 to M9, with M8 and M9 fed from a bump
array at 50 um pitch, VDD and VSS in a checkerboard, so each rail has half the bump density of a plain array and is fed
at its own bumps' positions. The slices' grid runs on M1 to M6 and is joined from the top's M7 straps.

For power and IR, each SRAM takes 3.0 mW (64x256) or 1.8 mW (128x64) at one access per cycle on each port, scaled by
its access rate in the full-load run, and 5% of that while disabled. The largest instance of each macro sets its
``macro_mw`` in the slice's sign-off configuration. This comes on top of the clock power that the macros' Liberty
gives, which errs on the safe side.

Scan
----

Scan is mux-D, inserted after the floorplan and stitched by placement. Chains hold one clock domain each and at most
1,000 flip-flops. Chains 0 to 47 run through the slices (8 each, partition ports ``scan_in[7:0]`` and
``scan_out[7:0]``), chains 48 to 54 through the top's ``clk`` domain and chain 55 through its ``reg_clk`` domain. No
chain ends on a synchronizer's first stage. ASAP7's scan flop has no asynchronous reset, so control flip-flops use a
synchronous reset, and only reset synchronizers and the port flip-flops that must go quiet at once keep an
asynchronous clear.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Measured by
   * - setup at SS, every mode
     - 0 ps slack or better, with scan flops, clock gates, OCV and uncertainty
     - sign-off slack, flat timing script
   * - port delay outside the block
     - west (node cache) 330 ps, east (traversal unit) 375 ps, register port 2.5 ns, in func and capture
     - sign-off port budgets, from the constraints of each mode
   * - pop taken to line out, no contention
     - at most 8 cycles, planned 6
     - testbench, ``FIGURE pop_to_line_cycles``
   * - full-load throughput
     - one line a cycle, at least 990 a thousand cycles
     - testbench, ``FIGURE lines_per_kcycle``
   * - static IR drop at full-load power
     - 0.6% in a slice, 1.8% at the top
     - sign-off ``ir`` at each level
   * - static IR drop of each workload at 1.25 times its power
     - 3% per rail, slice and top together
     - workload IR script (estimate, typical SRAM views)
   * - standard-cell power
     - idle at most 15% and one slice at most 40% of full load, at TT on the routed netlist
     - power script
   * - SLVT share
     - at most 32% of cells
     - netlist script
   * - clock gating
     - at least 92% of flip-flops
     - netlist script
   * - slice utilization
     - 62%
     - floorplan check script
   * - plain channels
     - at most 12 um
     - floorplan check script
