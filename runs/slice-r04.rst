slice-r04
=========

As slice-r03, with the floorplan step's early repair back on and the list of barred cells
applied before it (PRE_FLOORPLAN_TCL). This is the configuration in ``flow/npf_slice``.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-r02
     - slice-r03
     - slice-r04
   * - WNS (ps)
     - -108.7
     - -139.8
     - -89.0
   * - TNS (ns)
     - -62.0
     - -97.7
     - -31.0
   * - Hold (ps)
     - -8.1
     - 6.2
     - 4.8
   * - Utilization
     - 62.34%
     - 62.81%
     - 62.99%
   * - xp cells
     - 8,957 and more
     - 0
     - 0

The worst paths start at ``rst_n``::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_rays.g_ray[51].state_q[0]$_SDFFE_PP0P_
                                -89.0   slack (VIOLATED)

In the functional mode ``rst_n`` reaches the synchronous resets only through the reset
synchronizer's test-mode bypass, which case analysis on ``test_mode`` does not cut inside a
complex gate, and the slice's constraints give it the 500 ps spine budget. The worst
register paths are::

   u_slots.g_bank[2].first_slot_q[0]   -78.8
   u_issue.req_addr[21]                -58.5
   u_rays.g_ray[30].index_q[0]         -56.8

These are logic depth, not wires: the find-first path has caps under 3 fF along its
length. The -42 ps target is missed, and placement alone cannot close it.

Scan: 8,613 flops were swapped and stitched into eight chains of 1,076 and 1,077, because
the slice has only eight scan ports; the floorplan check fails on all eight for holding
over 1,000 flops. ``scan_en`` is driven through a tree of 483 buffers, with at most 54
loads on a net.

The floorplan check (``scripts/check_floorplan.tcl``) passes utilization, macro columns
and orientations, stack macros, halos, channel mouth blockages, pin sides, supply pins on
M6 and routing layers, and fails on the chain lengths. On a copy of the placed DEF with
``u_lines.u_bank_0.u_macro_low`` turned from MY (FN) to R0 (N) it also reports::

   FAIL macros: u_lines.u_bank_0.u_macro_low is R0 in a MY column of low halves

and exits 1. Global routing was not run.
