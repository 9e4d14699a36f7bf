Floorplan
=========

The block is laid out in two levels. Six copies of the hardened slice ``npf_slice`` stand
in three columns and two rows, and the top ``npf`` holds the spine between the rows and a
strip along the north edge. Every slice carries its bus pins on its south edge, so the
north row is placed R0 and the south row MX and both face the spine. The sizes below come
from ``flow/outline.tcl``, which both levels' configurations call, and the scripts find
every macro, port and slice by query.

.. image:: images/npf_final.png
   :width: 100%

Slice
-----

Outline
~~~~~~~

The slice is sized so that cells, taps and macros fill 62% of its core, the way sign-off
counts utilization. The twelve macros take 13,572.4 um2 (8 x 33.25 x 46.8 um and
4 x 8.36 x 33.6 um). The cell area is that of the final layout with taps, because scan,
port buffers, the clock tree, hold buffers and timing repair add 25 to 45% to the
synthesized area.

The slice's aspect is not free. Three slices and two plain channels across must equal
twice the height of two slices, the spine and the north strip, which holds the block at
2:1::

   3 W + 2 c = 2 (2 H + spine + north strip)

With the core area ``A = W H`` this gives a quadratic in ``H``. Heights snap to two rows
(0.54 um), so that both edges of a slice end on the same rail in R0 and MX, and widths to
0.432 um (sites of 0.054 um and M5 tracks of 0.048 um). Of the two grid heights next to the
exact one, the one nearer 62% is taken.

.. list-table::
   :header-rows: 1

   * - Run
     - Cell area used (um2)
     - Outline (um)
     - Utilization measured
   * - slice-r01
     - 8,400, estimated from 6,474 synthesized x 1.3
     - 248.400 x 142.560
     - 62.10% placed, 61.23% after setup repair (8,110.4 um2)
   * - slice-r02 to slice-r04
     - 8,110, measured in slice-r01
     - 247.536 x 141.480
     - 62.34%, 62.81%, 62.99% (slice-r04: 8,488.2 um2); slice-r05 64.89% after the
       timing rework (9,154.5 um2)
   * - slice-r06 to slice-r10
     - 9,154.5, measured in slice-r05
     - 252.720 x 145.260
     - 61.48% placed (slice-r06); 63.5% final (slice-r10)
   * - slice-r11 to slice-r15
     - 9,724.6, final area of slice-r10
     - 255.312 x 147.420
     - 61.7% final (slice-r13, 23,223 um2 with macros); 62.36% final (slice-r15)

This outline is frozen with the RTL: slice 255.312 x 147.420 um (core 37,638 um2), block
789.264 x 394.740 um (311,554 um2), ratio 1.999.

Line macros
~~~~~~~~~~~

A line macro has all 521 signal pins on one 46.8 um edge on M4 and blocks M1 to M4. Its
256 read data pins fill every M4 track of the lowest 12.3 um of that edge, and its 256
write data pins every track from 19.5 to 31.8 um. The eight macros stand in four columns of
two against the south edge, so that their pin edges run north from the spine edge. From
west to east the columns are MY, R0, MY and R0: the first two face each other across
channel 0, the middle two stand back to back, and the last two face each other across
channel 1. Channel 0 faces the low halves of all four banks and channel 1 the high halves,
so each bit of a line enters (``rsp_data``) and leaves (``line_data``) the slice through a
single channel, where its return register, write buffer, output register and hold buffers
sit. The lower macro of a column stands on the core edge and the upper one at 47.52 um, the
first origin above it on the 2.16 um grid of rows and M4 tracks, so every macro pin lies on
an M4 track.

A channel carries four macros' data pins, two on each side and two high, and the 512 pins
of its mouth, so it takes all the width that the spans leave. A row piece shorter than
14 um beside a macro gets no tap, which sets the spans: the west span is 14 um of rows and
a halo (15.120 um on the width grid), and the east span holds the stack macros and 14 um
of rows beside them (24.624 um). The channels are then 41.040 um wide in the frozen
outline.

Stack macros
~~~~~~~~~~~~

The four stack macros stand in one column against the east core edge, R0, from the north
edge down, 2.16 um apart. A stack macro's 211 pins lie on its west edge, so they face the
east span. Pushes, pops
and the delivered entry run through the east span's pins, and the lanes sit beside the
macros. An earlier floorplan put a facing pair at the north end of each channel, where the
two middle ones walled in the ray table over the middle line columns on M1 to M4, and
global routing overflowed there (runs/slice-r06-grt.rst, runs/slice-r08-grt.rst).

Keep-outs
~~~~~~~~~

Rows keep 1.08 um from every macro. Each channel mouth carries a soft placement blockage,
5.4 um deep, because its 512 pins turn north there and need the vertical tracks; the port
buffers stand just behind it. The blockage clears the end caps, which the detailed placer
otherwise counts as placed outside rows.

Pins
~~~~

All 1,279 signal pins are on the south edge, on M3, each pin on every second track so that
neighbours keep a free track for their first via. The widest group, a channel mouth of
512 pins, takes 512 of its 516 places. An earlier placement used M5 as well, and the
top's router found no access to 284 of its 526 M5 pins through the slice's abstract.

The abstract from the router blocks every used layer over the whole slice, pins included,
so ``flow/abstract_pins.py`` opens a notch in the obstruction of the pin's layer in front
of each pin, a track wider than the pin on each side. Since the pins stand on every second
track, a notch holds only the pin's own metal.

.. list-table::
   :header-rows: 1

   * - Stretch
     - Ports
   * - West span
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``rst_n``, ``cfg_*``,
       error pulses, ``rsp_dropped``, ``resident``, ``req_*``, credits, ``rsp_valid``,
       ``rsp_tag``
   * - Mouth of channel 0
     - ``rsp_data[255:0]`` and ``line_data[255:0]``, interleaved
   * - Mouth of channel 1
     - ``clk`` at its west end, then ``rsp_data[511:256]`` and ``line_data[511:256]``,
       interleaved
   * - East span, west of the stack macros
     - ``wake``, ``push_*``, ``pop_*``, ``replay_*``, ``pend_credit``, ``line_valid``,
       ``line_ray``, ``line_entry``

Requests and returns sit at the west end because the request queues and the return
register are at the block's west end; pushes, pops and delivery sit at the east end,
next to the traversal unit.

Power grid
~~~~~~~~~~

The slice's grid uses M1 to M6. M1 and M2 follow the rows, M5 straps (0.12 um, VDD and
VSS pairs every 2.7 um) cross the macros' M4 supply stripes, which a macro grid joins
with M4 to M5 vias, and M6 straps (0.288 um, pairs every 5.4 um) are the slice's supply
pins for the top. The slice's share of the drop is 0.6% at full load. With the M5 pairs
every 5.4 um the drop was 0.639% (slice-r13), most of it along the 0.018 um row rails
between the straps; every 2.7 um it is 0.252% on VDD and 0.221% on VSS (sign-off's whole run on slice-r15), and setup
still meets.

Scan
~~~~

After the floorplan every DFFHQN flop is replaced by the SDFH of the same drive and Vt,
which also has only QN, so every chain stage inverts. The four flops with an asynchronous
reset (the reset synchronizer) stay out. After the first global placement the flops are
split into eight strips by x; each chain runs north through its strip's west half and
south through its east half in 2.16 um bands, so it starts and ends at the south edge near
the scan ports. Once the clock tree stands, each chain is stitched again with its flops
grouped by the net that clocks them, the groups in the order in which the first stitching
met them, so that neighbours in a chain share a leaf driver and need no hold buffer
between them (``flow/scan/restitch.tcl``). The chains are listed in ``scan_chains.txt`` of
the build folder for the scan shift simulation. ``scan_en`` is buffered by the placement's
design repair.

Clock
~~~~~

The slice's 7,566 registers have their centroid at (141.7, 75.1) um, over the middle pair
of line macros, whose edge on the spine side has no room for a pin. The nearest place on
that edge is the west end of channel 1's mouth, at x = 157.5 um, so ``clk`` enters there,
and the slice gate, placed at the centroid of its sinks, stands 81 um above it. In release
1.0 the pin stood at the west end of the west span, 223 um from the gate, which cost three
buffer levels before the gate.

Every gate is placed at the centroid of its sinks before the tree is built, the deepest
first, so that a gate above others is placed against where they stand
(``flow/clock_pre.tcl``). The netlist's x1 gate is the slowest step of a tree that drives
it, so every gate becomes the LVT x2 cell, which drives the one to five tree buffers that
hang below it. The tree builder takes LVT buffers from x4 to x24 with an x24 root, and
estimates the clock wires as M5 (19 ohm/um) rather than the platform's 51 ohm/um, which
made it add levels that routing does not need. It balances the gated branches against the
free ones, and gives its upper levels double spacing.

A path from the pin then passes a root buffer, the slice gate, three or four levels of x12
to x24 buffers to the ray-record, lane and pipeline gates, and one or two leaf levels. At
SS an LVT x24 stage with 15 to 35 fF takes 30 to 50 ps and a gate about 25 ps, so seven
levels and two gates give the 350 ps of the target. The 31 free-clock registers and the
input and return gates hang on the same root and are balanced against the gated branches
by the tree builder. SRAM clock pins are sinks of the same tree behind their access gates.

.. list-table::
   :header-rows: 1

   * - clk from the slice's pin, nominal
     - release 1.0 (slice-r15)
     - release 1.1 (slice-r21)
   * - mean over the registers, SS
     - 538.1 ps
     - 341.7 ps
   * - spread over the registers, SS
     - 47.7 ps
     - 38.7 ps
   * - mean, FF
     - 295.5 ps
     - 206.5 ps
   * - hold buffers
     - 13,588
     - 4,785

The tree builder takes x16 buffers inside the tree, which took 8 ps off the mean against
its own choice of sizes, where x24 added 23 ps (runs/clock-r01.rst).

Block
-----

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - Die
     - 789.264 x 394.740 (ratio 1.999, top-r10)
     - core equal to the die
   * - Slices
     - 255.312 x 147.420 each
     - ``u_slice_0``/``1`` west, ``2``/``3`` middle, ``4``/``5`` east; even numbers in
       the north row (R0), odd in the south row (MX)
   * - Plain channels
     - 11.664 wide, two
     - routing only
   * - Spine
     - 79.92 high, full width
     - request queues, return path, dispatch, delivery, east ingress, configuration
   * - North strip
     - 19.98 high, full width
     - register port front end

Spine height
~~~~~~~~~~~~

The top routes over the slices on M7 alone, which is vertical, so every horizontal wire
of the block runs in the spine. Its busiest cut carries about 1,500 wires: the return
(525), line delivery (587), the request queues west of the middle column (6 x 60) and
dispatch (150). M4 offers 20.8 tracks per um and M6 15.6, and the M6 supply straps take
14% of M6, so the two layers give about 34 tracks per um. At 80 um the spine has about
2,700 tracks, and the 1,500 wires take 55% of them, which leaves the rest for the spine's
own logic and its pin access. The height snaps to 79.92 um, 148 steps of two rows.

Channels
~~~~~~~~

A plain channel carries the north strip's wires to the spine: about 80 register port and
configuration wires and the scan ports of its column. On M3, M5 and M7
11.664 um give some 750 vertical tracks, several times that. The channel is 27 steps of
the 0.432 um width grid, the largest under 12 um. Rows keep half a channel from each
slice, so no row, tap or cell stands in a channel.

Pins
~~~~

The node cache pins (``nc_*``) are on the west edge and the traversal unit pins
(``tu_*``) on the east edge, on M4 and M6, all within the spine's height, because no
horizontal wire can cross a slice. The clock enters on the north edge over the middle of
the block (section Clock below). Each column's slice scan ports sit on the north edge over
that column, and the register port, ``rst_n``, ``scan_en``, ``test_mode`` and the top's
own chains (48 to 55) over the middle column.

Power grid
~~~~~~~~~~

The top's rows have M1 and M2 rails and M5 and M6 straps as in the slice. M7 straps
(0.544 um, pairs every 5.4 um) run over the whole block and join each slice's M6 pins
through a macro grid, with V6 cuts at least 45 nm apart. M8 and M9 straps (1.92 um, under
the deck's 2 um limit) run in VDD and VSS pairs 8 um apart under each row and column of the
50 um bump array, so that a bump's pad lands on the strap of its own net wherever it falls in
the checkerboard. The M7 pitch and the M8 and M9 widths were set by the static drop at
full-load power, which peaks at the delivery stage on the east edge (runs/top-r14.rst).

Clock
~~~~~

The top's tree reaches six slice clock pins, which stand in pairs across the spine at
x = 157, 424 and 691 um, and the top's 6,211 registers on ``clk``, which lie along the
spine with groups at both ends. Each slice pin is a sink with the insertion delay of the
slice's timing view, so the tree balances the top's registers against the slices'
registers. The block's insertion is therefore set by the slowest way to a slice pin plus
the slice's own insertion (about 330 ps at SS), and the target of 600 ps leaves about
270 ps from the block's pin to the farthest slice pin.

Along the spine, M6 at the estimate's 11.9 ohm/um and 0.18 fF/um with an LVT x24 buffer
every 75 to 100 um costs about 0.4 ps/um at SS. From the west channel the farthest slice
pin lies 170 um down and 433 um along the spine, some 320 ps away, which both the tree
builder and a trunk built by hand down the channel confirmed. The pin therefore stands on
the north edge over the middle of the block, x = 394.7 um, and the clock runs down over
the middle column on M7, which the top owns over the slices, to the middle of the spine.
The farthest slice pin is then 296 um along the spine, and the slice pins are reached at
270 to 300 ps. The tree builder builds the whole tree from the pin, with the same gate
placement, LVT buffers and wire estimate as the slice.

.. list-table::
   :header-rows: 1

   * - clk from the block's pin, nominal, flat
     - release 1.0 (top-r17)
     - release 1.1 (top-r24)
   * - slice pins, SS
     - 321.6 ps
     - 271.6 ps
   * - mean over the block's registers, SS
     - 831.4 ps
     - 583.5 ps
   * - spread over the block's registers, SS
     - 64.7 ps
     - 54.7 ps
   * - top's mean minus slices' mean, SS / FF
     - +10.1 / -8.2 ps
     - +13.4 / +1.3 ps
   * - hold buffers at the top
     - 15,910
     - 7,991

The block's mean insertion is 16.5 ps inside the target of 600 ps. The tree builder
balances the top's registers and the slice pins against the slices' latest registers, and
the slice pins wait for the top's own registers, so the common latency is set by the
slower of the two ways. Layouts of the same clock structure gave 593 to 614 ps (top-r20
to top-r22, runs/clock-r01.rst), so the margin rests on the placement of top-r24
(runs/repairs-r01.rst) and a later layout must measure it again.

Placement results
-----------------

Timing is at placement, with ideal clocks, placement parasitics, 5% OCV, 25 ps setup
uncertainty, the SRAMs' 10% derate, scan flops and clock gates, in the functional mode;
setup is worst at the slow corner and hold at the fast one. The SRAM views are typical
only, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Level and run
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Utilization
   * - ``npf_slice``, slice-r04
     - -89.0 (register to register -78.8)
     - -31.0
     - 4.8
     - 62.99%
   * - ``npf``, top-r04 on views of slice-r04
     - -148.9 (functional data -69.1)
     - -4.5
     - 4.7
     - 72.91% (slices counted as macros)

The target of -42 ps is missed at both levels. In the slice the worst paths start at
``rst_n``, whose 500 ps input budget also applies to its test-mode bypass into the
synchronous resets, and the worst register paths are the 64-slot find-first of
``u_slots``, the ray eligibility of ``u_rays`` and the request address of ``u_issue``,
each some 20 gates deep. At the top the worst paths are scan outputs, which the
functional constraints give an output delay, the reset from the top's synchronizer to
the slices, and the dispatch and delivery wires across the spine to the west column.
