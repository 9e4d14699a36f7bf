top-r14 to top-r16
==================

The workload IR check (``make power-ir``) was first run on slice-r15 and top-r13. At full-load power it put the top's
VDD drop at 15.26 mV (2.180%), over the plan's 1.8% share for the top, and the two levels together at 3.142% at 1.25
times that power, over the 3% limit. Sign-off had read 0.675% on the same layout, because its power is the mean of its
whole workload run: 13.4 mW for the top's own cells, where the full-load window gives 37.5 mW.

::

   run        rail  top % slice %  sum % limit  at 1.25 times the run's power
   workload   VDD   2.725   0.416  3.142   3.0  FAIL
   workload   VSS   2.373   0.353  2.725   3.0  pass
   FAIL workload VDD: 3.142 % at 1.25, limit 3.0 %

The worst point was ``clkbuf_leaf_3__10241_`` at (780.5, 214.1) among the delivery stage's clock buffers and merge
registers on the east edge. Solves of the same layout with one layer's resistance cut to 1% showed where the drop
lies (VDD at full load, 1.0 times the power):

.. list-table::
   :header-rows: 1

   * - Resistance changed
     - Worst drop (mV)
   * - none
     - 15.3
   * - M1 and M2 to 1%
     - 6.2
   * - M5, M6 and M7 with their vias to 1%
     - 3.5
   * - M7 alone to 1%
     - 6.2
   * - M8 and M9 with their vias to 1%
     - 10.4
   * - M7 halved
     - 12.4
   * - M7 halved, M8 and M9 cut by a sixth
     - 12.0 (VSS 10.4)

M7 carries most of the drop. The deck allows M7 no wider than 640 nm (and no even multiple of its minimum width),
so top-r14 halves the M7 strap pitch to 5.4 um and widens the M8 and M9 straps from 1.6 to 1.92 um, under the deck's
2 um. Strap centres, and so the bump positions, are unchanged. The top uses M7 for 107 mm of signal wire, about 2% of
its tracks.

top-r14 routed with no violation and +0.8 ps of setup in the flow, but sign-off read -26.7 ps on u_slice_1's line data
into the delivery merge (26 endpoints, -248 ps in all). Sign-off's extraction reads the spine's long lines slower than
the flow's, as runs/worst-paths.rst found on top-r13 (up to 21.5 ps), and top-r13 had passed with +0.3 ps only. The
top's routed repair was given a setup margin (``ECO_SETUP_MARGIN`` in its configuration; the slice has none, and its
layout is unchanged):

.. list-table::
   :header-rows: 1

   * - Run
     - Routed repair
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
   * - top-r14
     - as top-r13
     - +0.8 / +12.2
     - -26.7 / not read
   * - top-r15
     - aims at 30 ps
     - +18.8 / +3.6
     - -2.2 / +3.5
   * - top-r16
     - aims at 45 ps, with ``-more_rounds -all_gains``
     - +18.5 / +3.3
     - +18.6 / +3.6

In both runs the repair stopped near +19 ps, where the east output port ``tu_line_entry[52]`` holds the worst slack
and no repair gains on it. At 30 ps the lines into the merge were left within 19 ps of that, and sign-off read one of
them 21 ps slower. At 45 ps the second round took them past it, and sign-off's worst path is then the same port path.
Hold at the top came down from +13.6 to +3.3 ps in the flow, on the east ingress registers.

top-r16 is the layout of the closure run (runs/signoff-closure.rst). On it the workload IR check gives:

::

   level      run        rail   1.0 %   1.25 %
   npf        workload   VDD    1.49    1.87
   npf        workload   VSS    1.36    1.70
   npf_slice  workload   VDD    0.33    0.42
   npf_slice  workload   VSS    0.28    0.35

so full load is within the plan's shares (1.8% and 0.6%) and the levels together reach 2.29% of the 3% at 1.25 times
full-load power. Not checked here: the drop with the chip's own grid above the bumps, and any rail current limit,
since ASAP7 gives none.
