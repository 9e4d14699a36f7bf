Placed timing of the final layouts
==================================

``make report-npf_slice report-npf`` on commit 23b15fb read the placed databases of the final layouts (slice-r15 and
top-r13, each rebuilt from a clean build folder, the top on 7cb3247 with DEF, netlist and SPEF byte-identical to the
earlier build). Timing is at SS and FF with ideal clocks, placement parasitics, scan flip-flops, clock gates, 5% OCV
and 25 ps setup and 8 ps hold uncertainty, against the layout constraints (``scan_en`` free).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS
     - TNS
     - Hold WNS
     - Utilization
   * - ``npf_slice``
     - +31.7 ps
     - 0
     - +0.8 ps
     - 58.43% (cells and taps 8,418.5 um2, macros 13,572.4 um2, core 37,638.1 um2)
   * - ``npf``
     - +34.3 ps
     - 0
     - -4.6 ps
     - 73.87% with the slices as macros (cells and taps 4,325.4 um2)

Hold before the clock tree is not a figure of merit, because the tree and its hold repair follow. After routing the
same layouts give +1.2 ps and +3.3 ps of setup and +5.2 ps and +13.6 ps of hold (``make route-check-LEVEL``), and the
slice reaches 62.36% utilization with the tree and repair buffers.

Excerpt of ``build/npf_slice/placed_report.txt``::

   worst slack max 31.7
   tns max 0.0
   worst slack min 0.8
   placed: cells and taps 8418.5 um2, macros 13572.4 um2, core 37638.1 um2, utilization 58.43%

Excerpt of ``build/npf/placed_report.txt``::

   worst slack max 34.3
   tns max 0.0
   worst slack min -4.6
   placed: cells and taps 4325.4 um2, macros 225828.6 um2, core 311554.1 um2, utilization 73.87%
