slice-r08
=========

The first slice taken to GDS: the synthesized netlist of slice-r06 on the floorplan of
slice-r08-grt (stack macros at the east edge, channels of 39.744 um, density 0.55), with
the project's clock tree settings, at 8 threads in a scratch work folder. It decided the
constraints of the gated inputs, the stack macros' orientation and the gap between the
middle line columns, and showed that the slice routes.

Clock tree
----------

The tree was built with its skew bounded at 25 ps, and timing was repaired after it, with
the constraints sourced again once the tree existed (``flow/cts_post.tcl``), since the
port budgets count from the registers' mean clock arrival::

   [INFO CTS-0901]  Latency 515.3 - 532.8 ps, skew 17.4 ps, largest slew at a register 38.0 ps
   [WARNING CTS-0927] clk reaches a clock gate or divider 387.2 ps before its last register.

A first try with a 500 ps budget on every input missed by 112 ps on two paths, from
``rsp_valid`` and ``pop_valid`` into the enables of the return and input clock gates::

   551.3  clock network delay (propagated), launch
   500.0  input external delay
   ...    rsp_valid, port buffer, two inverters       1122.3 arrival
   269.4  clock network delay at u_lines.u_return_gate.u_icg/CLK
   -65.7  library setup time                           1011.7 required
                                                       -110.6 slack

A gate's clock arrives ahead of its registers by the depth of its branch, 282 ps here,
and letting the tree copy the gates changed nothing. The three valids that enable input
gates (``push_valid``, ``pop_valid``, ``rsp_valid``) now leave 320 ps outside the slice
instead of 500 ps (Brownsea-NPF constraints manual, section Slice budgets).

Routing
-------

The first detailed route stopped at once on the stack macros::

   [ERROR DRT-0073] No access point for u_stack.u_stack_0.u_macro/rdata_out[0] (fakeregfile_128x64).
   840 pins have none (... FN: 4 ...)

A stack macro's pins lie on its west edge in R0, and MY had turned them towards the die's
east edge. With the macros in R0, global routing left 1,752 tracks over the adjusted
capacity on 1,700 gcell edges, every one with free tracks, and detailed routing ended
with 8 violations, all metal spacing between the back-to-back middle columns, whose
obstructions stood 0.014 um apart (121.378 to 121.392 um on M1 to M4). The columns now
stand one grid step (0.446 um) apart. Antennas: none.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack (ps)
     - TNS (ps)
     - Utilization
   * - placement, ideal clocks
     - -24.3
     - -36.5
     - 61.5%
   * - after the tree and repair
     - -9.9 (``req_addr`` outputs)
     -
     -
   * - global route, after repair
     - -11.8 (bank 0 clock gate enable)
     - -112.0
     - 65%
   * - final, extracted (flow report)
     - -11.5
     - -1,237.4
     - 65% (23,785 um2 with macros)

The worst path after routing runs from a ray record's slot through the return owner
search into a line bank's clock gate enable. The bank is enabled for a return only when
the search finds the return's owner, so that a dropped return leaves the SRAM off; that
search is 12 levels deep. The whole flow from the netlist to GDS took about 6 minutes.

A second run through ``make route-npf_slice views-npf_slice``, with every pin on M3 and
the middle columns a grid step apart, ended with no router violation. Timed with its
extracted parasitics and the project's constraints (``make route-check-npf_slice``), one
corner a session::

   PASS drc: 0 router violations after detailed routing
   FAIL setup: worst setup slack -7.2 ps at the slow corner
   PASS hold: worst hold slack 7.0 ps at the slow corner
   PASS hold: worst hold slack 5.9 ps at the fast corner

Its five worst setup ends are input registers of ``push_entry`` and ``rsp_data``
(-7.2 to -3.1 ps, TNS -27.6 ps), whose gated clocks arrive ahead of the mean.

Not checked here: sign-off, and the 1,000 flip-flop chain limit (8,840 flip-flops,
unchanged netlist).
