slice-r09 to slice-r11
======================

The slice with 7,566 flip-flops (prefetch view computed, forward register removed), taken
to GDS three times by ``make route-npf_slice views-npf_slice route-check-npf_slice`` in
about 5 minutes each at 8 threads. The figures are the project's timing of the final
layout with its extracted parasitics, one corner a session.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - TNS (ps)
     - Hold slow / fast (ps)
     - Utilization
   * - slice-r09
     - new RTL, 7,562 flip-flops, outline of slice-r06
     - -51.0
     - -3,085.3
     - 11.7 / 10.8
     - 63.0%
   * - slice-r10
     - bank clock enable from a registered per-bank flag
     - +5.0
     - 0
     - 28.1 / 4.8
     - 63.5%
   * - slice-r11
     - outline from the final cell area of slice-r10 at 62%
     - -25.7
     - -1,995.4
     - 19.1 / 6.4
     - 62.0%

Every run ended with no router violation.

slice-r09 missed on three kinds of path: a lane's takeover offer and the issue stage's
held slot, which now run through the rays' computed view (-51.0 and -46.0 ps), and a line
bank's clock gate enable behind the return owner search (-42.5 ps). The enable was the
only one of them that was structural, so the bank's clock now opens from a per-bank flag
of lines requested, registered a cycle before, and the owner search drives only the write
enable. slice-r10 met timing.

The outline was then derived from slice-r10's final cell area (9,724.6 um2 with taps), so
that the final slice stands at 62%: 255.312 x 147.420 um, the block 789.264 x 394.740 um.
In slice-r11 the worst paths are the inputs ``push_entry`` into their input registers::

   1102.6  input external delay (602.6 mean arrival + 500)
   ...     seven hold buffers (BUFx2, about 29 ps each) and the port buffer
   1335.7  data arrival time
   1351.1  clock at lookup_push_entry[9] (gated, 84 ps ahead of the mean)
   -25.7   slack

The hold buffers were put in by the repairs before routing, from estimates, with a hold
margin of 15 ps. What misses after routing is therefore repaired on the routed database
with extracted parasitics (``flow/eco.tcl``, slice-r12).

slice-r12
---------

The same netlist and outline with ``flow/eco.tcl`` after detailed routing: the
constraints are sourced again and ``repair_routed_timing`` repairs setup and hold on
extracted parasitics, routes the changes and extracts again. Before the repair the
estimate read -28.5 ps; after it the final layout meets every check::

   PASS drc: 0 router violations after detailed routing
   PASS setup: worst setup slack 2.9 ps at the slow corner
   PASS hold: worst hold slack 17.3 ps at the slow corner
   PASS hold: worst hold slack 6.4 ps at the fast corner
   pass utilization: 61.67%
   pass scan: chain 0, 945 flops on clk  (chains 945 and 946)

The whole flow from RTL to GDS and views took 4 minutes 49 seconds.

slice-r13 and slice-r14
-----------------------

slice-r13 is slice-r12 with the layout constraints that leave scan_en free: the scan enable
gets a buffer tree (sign-off had read 0.39 ns of slew at the scan flops' SE pins) and the
shift paths their hold repair. Its whole sign-off run (65 minutes, most of it in the
constraint audits) passed 23 checks, among them slack in every mode and corner,
electrical, clocks, routing, DRC, LVS, equivalence and power, and failed coverage,
mutants, gatesim, record and IR::

   fail drop/VDD: 0.605 % (at most 0.6), 4.23 mV at clkbuf_leaf_0__009872_ (158.166, 60.75)
   fail drop/VSS: 0.63943 % (at most 0.6), 4.48 mV at clkbuf_leaf_0__009872_ (158.166, 61.02)

slice-r14, in a scratch work folder, put the M5 straps every 2.7 um instead of 5.4 um,
which halves the row rails' span between them. Sign-off's IR check alone then read
0.252% (VDD) and 0.221% (VSS); the route check passed with setup +0.5 ps and hold +9.3 /
+4.9 ps. The grid change is committed after the whole runs of that session, which used the
layout of slice-r13; the top has not been routed against slice-r14.
