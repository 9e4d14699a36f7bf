slice-r06
=========

Placement of the slice after its timing rework (log-depth first-free and round-robin
trees, per-ray lookup results, settings delayed a cycle) and the fix that keeps a
dropped return's bank off, made by ``make place-npf_slice`` with the files of commit 5c312e9. The
netlist has 55,723 cells and 8,840 flip-flops.

slice-r05 placed an earlier state of the same rework in the outline of slice-r01 and
reached 64.89% utilization, outside the 62 +- 2% that the floorplan check allows,
because the slice had grown from 8,110 to 9,154.5 um2 of placed cells and taps. The
outline was derived again from 9,154.5 um2, which gives 252.720 x 145.260 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-r04
     - slice-r05
     - slice-r06
   * - Outline (um)
     - 247.536 x 141.480
     - 247.536 x 141.480
     - 252.720 x 145.260
   * - WNS (ps)
     - -89.0
     - 9.7
     - 12.6
   * - TNS (ns)
     - -31.0
     - 0.0
     - 0.0
   * - Hold (ps)
     - 4.8
     - 4.4
     - 6.2
   * - Utilization
     - 62.99%
     - 64.89%
     - 61.48%

Timing is with ideal clocks, scan flops, clock gates, 5% OCV and 25 ps uncertainty at
SS. The worst register paths end in the pending table::

   u_rays.g_ray[15].state_q[1] -> u_pending.g_entry[6].state_q[0]   12.6
   u_rays.g_ray[15].state_q[1] -> u_pending.g_entry[5].state_q[1]   12.8

``rst_n`` now reaches only the reset synchronizer (recovery slack 52.7 ps against the
500 ps spine budget), since the bypass is one AO21 cell that case analysis cuts.

The floorplan check passes everything but the scan chains: the eight chains hold 1,104
and 1,105 flip-flops against the limit of 1,000, because 8,840 flip-flops share the
slice's eight scan ports. The early sign-off check of the placed DEF gives SIGNOFF
PARTIAL (lock, placement, sdc, constrained and exceptions pass). Clock tree, routing and
hold repair were not run.
