top-r17
=======

top-r16 passed sign-off's slack check (setup +18.6 ps, hold +3.6 ps), but two own checks failed on it: the routing
check read -20.7 ps of setup at SS, and flat timing read -12.6 ps of hold at SS. Both were port paths, and both came
from the register that the port budgets count from.

Routing check
-------------

The port budgets count from the register nearest the mean clock arrival. Sign-off and the routing check time one
corner a session, and at SS both take a register of ``u_return_path.g_column[2]``. The layout flow loads the slow
and the fast corner together, and there the register nearest the mean of both is
``g_request[0].u_request_queue.stage_request[1]``. Both lie within 3 ps of the slow mean, but the second shares far
more of its clock path with the request buffer, so the clock reconvergence credit on the west outputs differs::

   nc_req_addr[25], from u_request_buffer.head[36], layout constraints (65 ps aim), SS
   session           reference register                                     CRPR    slack
   slow alone        u_return_path.g_column[2].column_data[141]              22.4   -20.73
   slow and fast     g_request[0].u_request_queue.stage_request[1]           90.2   +49.73

The routed repair, which runs with both corners, therefore saw the west outputs 70 ps better than the routing check
did. The constraints now name the corner whose mean sets the reference in a session with several corners
(``port_reference`` in ``npf_clocks.sdc``, ``port_reference_corner`` in ``npf_layout.sdc``). In a session with one
corner, and in sign-off, it is the sign-off helper's own choice.

The routing check also read the layout's aims for flat timing, which are tighter than the budgets. It now reads the
layout file with ``LAYOUT_AIMS=0`` and judges the budgets alone, as sign-off does. The aims are judged where they
matter, by flat timing.

Flat timing
-----------

The flat hold miss was ``tu_push_ray[6]`` into ``u_east_ingress.push_select[1]``. Flat timing takes the mean over
every register of the block, slices included, and that mean lay 19.4 ps before the top's own reference at SS and
1 ps at FF. The input's hold, +6.9 ps at the top, was -12.6 ps flat. The layout now sets the minimum input delay of
the ``clk`` inputs to -15 ps.

Trials
------

Each trial is the whole top flow from synthesis, about 7 minutes. Slacks in ps at SS unless marked FF. The routing
check column reads the layout constraints with their aims for trials a to c.

.. list-table::
   :header-rows: 1

   * - Trial
     - Output aim, input hold aim
     - Routed repair, setup / hold
     - Routing check, setup / hold FF
     - Flat, setup / hold SS / hold FF
   * - a
     - 30, 30
     - +0.1 / -5.8
     - +0.2 / -9.2
     - +1.2 / +10.6 / +8.0
   * - b
     - 30, 15
     - +11.0 / +3.3
     - +9.8 / +2.3
     - -8.5 / +1.6 / +13.4
   * - c (top-r17)
     - 65, 15
     - +3.7 / +6.1
     - +3.6 / -0.7
     - +1.2 / +9.7 / +13.4

In trial a the east inputs could not meet both their setup at SS and their hold aim at FF, since hold buffers sized
at FF give about 1.7 times their delay at SS. In trial b flat timing read -8.5 ps on ``nc_req_tag[5]``, so the flat
mean lay about 48 ps before the top's reference on that layout, and the outputs keep their 65 ps aim. In trial c the
routing check's -0.7 ps at FF was against the 15 ps hold aim, which it no longer reads.

top-r17
-------

Figures of trial c, which is top-r17 (DEF ``ef833cf5f74b...``, netlist ``29e6b1dd4eb0...``, SPEF
``c02dd6e391d8...``, GDS ``d5c052290268...``, the same bytes in a scratch build and in the main build)::

   PASS setup: worst setup slack 3.6 ps at the slow corner          (routing check)
   PASS hold: worst hold slack 23.3 ps at the slow corner
   PASS hold: worst hold slack 13.4 ps at the fast corner
   corner     setup ps  setup tns    hold ps   hold tns             (flat timing)
   slow            1.2        0.0        9.7        0.0
   fast          173.3        0.0       13.4        0.0

Sign-off's slack check alone (``--only slack``) read setup +4.343 ps and hold +13.67 ps. Its five worst setup paths
are east inputs into ``u_east_ingress`` (+4.3 to +8.8 ps), as in the flow, where the lines into the delivery merge
keep +11.6 ps or more. Against top-r16, setup went from +18.6 to +4.3 ps and hold from +3.6 to +13.7 ps. The east
inputs now carry the hold aim, and their setup at SS sets the margin. The routed repair aims at 45 ps and stops near
+4 ps, held by those inputs.

Not yet run on top-r17 when this was written: the top's whole run, its DRC draws with further seeds and the workload
power and IR checks (runs/signoff-closure.rst).
