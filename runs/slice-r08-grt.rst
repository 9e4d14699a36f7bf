slice-r08-grt
=============

Six floorplans of the slice, each taken from the synthesized netlist of slice-r06 through
placement, the flow's stock clock tree and global routing, at 4 threads, to find why the
slice could not be routed (slice-r06-grt). Only the floorplan and the placement density
changed between them. The figures are the global router's final congestion report.

Cause
-----

The congestion report of slice-r06-grt, summed over 12 x 10 um bins, put almost all
horizontal overflow on two vertical lines, x = 84 to 96 um and x = 156 to 168 um, from
the top of the middle line columns to the north edge. Stack macros 1 and 2 stood there,
at the north ends of the two channels. A stack macro blocks M1 to M4 over 33.6 um of
height, and the middle line columns below them block M1 to M4 up to 94 um, so the ray
table above the middle columns reached the rest of the slice through an 18 um gap on M2
and M4 and over the macros on M6 alone. The router counted 2,979 tracks across the edge
of that region for 4,029 nets.

Runs
----

.. list-table::
   :header-rows: 1

   * - Try
     - Floorplan
     - Density
     - Overflow
     - Above 100%
     - Worst spot
   * - slice-r06-grt
     - stack pairs at the channels' north ends
     - 0.60
     - 73,363
     - 38%
     - 303% beside stack macro 1
   * - f1
     - two stack macros at each of the west and east core edges
     - 0.60
     - 25,945
     - 25.7%
     - 146% in the mouth of channel 0
   * - f2
     - all four stack macros at the east core edge
     - 0.60
     - 14,266
     - 20.2%
     - 126% in the mouth of channel 1
   * - f3
     - f2, with the spans cut to the 14 um of rows that taps need and the channels
       widened from 33.264 to 39.744 um
     - 0.60
     - 6,218
     - 13.4%
     - 112%, over the middle columns
   * - f3
     - as above
     - 0.55
     - 2,081, every gcell edge with free tracks
     - 7.1%
     - 117%
   * - f3
     - as above
     - 0.50
     - 873
     - 5.7%
     - 116%
   * - f4
     - f3 with a partial blockage (45%) over the middle columns' north strip
     - 0.60
     - 10,623
     - 14.4%
     - 135%

With the stack macros off the north edge, the overflow that was left lay in the channel
mouths, where 512 pins and four macros' data pins share each channel; in f1 the lanes of
the two west stack macros added their wires to channel 0. Widening the channels took that
away. What remained was moderate crowding over the middle columns, which a lower density
spreads. The partial blockage pushed the same cells closer together around it and made it
worse.

The worst placed slack under ideal clocks was -31.9 ps (f3 at 0.60), -24.3 ps (0.55) and
-73.0 ps (0.50), each on a clock gate enable, against +12.6 ps in slice-r06.

Decision
--------

The stack macros moved to the east core edge, the spans to 15.120 and 24.624 um, the
channels to 39.744 um, and the placement density to 0.55, the highest that left every
overflowing gcell edge with free tracks. Timing at 0.50 was worse for little gain in
routing. The first run with this floorplan and the project's clock tree settings is
slice-r08.

Not checked here: detailed routing, and timing after the tree.
