Worst setup and hold paths of the final layouts
===============================================

Release 1.1 (slice-r19, top-r22)
--------------------------------

These are the ten worst setup paths at SS and the ten worst hold paths at FF of slice-r19,
top-r22 and flat timing across both, from the routed layouts in ``build/`` (slice-r19 as built
at commit 49b0fc4, top-r22 with the reset delay cell of flow/npf/reset_delay.tcl). Each level
was timed on its own database and the router's SPEF in func mode with propagated clocks, and
flat timing on both final netlists and SPEFs, by ``flow/worst_paths.tcl``
(``WORST_PATHS_DELAY=min`` for hold), as under Running it below. The ten are the worst of all
path groups together. Slacks are the flow's extraction, not sign-off's. The routed lengths of
the nets on these paths were written but not tabled, and the paths were not taken apart into
cell and wire delay as for release 1.0 below.

In the slice the ten worst setup paths are port paths: requests out to ``req_addr`` and
returns in from ``rsp_data``, both at their budgets of 330 ps counted from the mean clock
arrival, so they follow the routed repair's aim of 10 ps. At the top the east pop inputs
into ``u_east_ingress`` and the slices' line outputs into the delivery merge lead, at +11.8
and +13.6 ps; sign-off's extraction read the top's setup at +5.2 ps. Flat, the worst path
ends on a ray-record gate's enable inside each slice (+14.9 ps): a gate is clocked at its own
clock pin, one level above its registers, so its enable has about 35 ps less than a
register's data. Hold is tightest on short paths from the return path into the request
queues (+14.8 ps), on the register port's inputs into ``u_reg_front`` (``reg_clk``,
+15.1 ps) and on short paths inside the ray records, all near the repair's margin of 15 ps.

.. list-table:: slice-r19, setup at SS
   :header-rows: 1

   * - #
     - slack (ps)
     - clock
     - from
     - to
   * - 1
     - 8.9
     - ``clk``
     - ``u_issue.req_addr[4]$_DFFE_PP_``
     - ``req_addr[4]``
   * - 2
     - 9.4
     - ``clk``
     - ``u_issue.req_addr[12]$_DFFE_PP_``
     - ``req_addr[12]``
   * - 3
     - 10.6
     - ``clk``
     - ``rsp_data[166]``
     - ``u_lines.rir_data[166]$_DFF_P_``
   * - 4
     - 10.7
     - ``clk``
     - ``rsp_data[219]``
     - ``u_lines.rir_data[219]$_DFF_P_``
   * - 5
     - 10.7
     - ``clk``
     - ``u_issue.req_addr[44]$_DFFE_PP_``
     - ``req_addr[44]``
   * - 6
     - 10.8
     - ``clk``
     - ``rsp_data[55]``
     - ``u_lines.rir_data[55]$_DFF_P_``
   * - 7
     - 10.9
     - ``clk``
     - ``rsp_data[263]``
     - ``u_lines.rir_data[263]$_DFF_P_``
   * - 8
     - 11.6
     - ``clk``
     - ``rsp_data[24]``
     - ``u_lines.rir_data[24]$_DFF_P_``
   * - 9
     - 11.7
     - ``clk``
     - ``push_entry[53]``
     - ``lookup_push_entry[53]$_DFF_P_``
   * - 10
     - 11.8
     - ``clk``
     - ``rsp_data[54]``
     - ``u_lines.rir_data[54]$_DFF_P_``

.. list-table:: slice-r19, hold at FF
   :header-rows: 1

   * - #
     - slack (ps)
     - clock
     - from
     - to
   * - 1
     - 14.5
     - ``clk``
     - ``cfg_scan_distance[3]``
     - ``distance_input[3]$_DFF_P_``
   * - 2
     - 15.3
     - ``clk``
     - ``u_rays.g_ray[50].depth_q[1]$_SDFF_PP0_``
     - ``u_rays.g_ray[50].eligible_q$_DFF_P_``
   * - 3
     - 15.4
     - ``clk``
     - ``lookup_push_ray[0]$_DFF_P_``
     - ``u_pending.g_entry[0].data_q[13]$_DFF_P_``
   * - 4
     - 15.9
     - ``clk``
     - ``err_pop_early$_SDFF_PP0_``
     - ``u_rays.g_ray[8].index_q[10]$_DFFE_PP_``
   * - 5
     - 16.0
     - ``clk``
     - ``lookup_push_entry[3]$_DFF_P_``
     - ``u_stack.write_data[3]$_DFF_P_``
   * - 6
     - 16.0
     - ``clk``
     - ``lookup_push_entry[4]$_DFF_P_``
     - ``u_stack.write_data[4]$_DFF_P_``
   * - 7
     - 16.7
     - ``clk``
     - ``u_rays.g_ray[63].depth_q[1]$_SDFF_PP0_``
     - ``u_rays.g_ray[63].depth_q[0]$_SDFF_PP0_``
   * - 8
     - 16.7
     - ``clk``
     - ``u_rays.g_ray[42].index_q[11]$_DFFE_PP_``
     - ``u_rays.g_ray[42].index_q[7]$_DFFE_PP_``
   * - 9
     - 16.7
     - ``clk``
     - ``u_pending.g_entry[4].data_q[59]$_DFF_P_``
     - ``u_pending.g_entry[5].data_q[37]$_DFF_P_``
   * - 10
     - 16.7
     - ``clk``
     - ``replay_valid``
     - ``lookup_replay$_SDFF_PP0_``

.. list-table:: top-r22, setup at SS
   :header-rows: 1

   * - #
     - slack (ps)
     - clock
     - from
     - to
   * - 1
     - 11.8
     - ``clk``
     - ``tu_pop_ray[7]``
     - ``u_east_ingress.east_wake[1]$_DFF_P_``
   * - 2
     - 13.6
     - ``clk``
     - ``u_slice_1``
     - ``u_delivery.g_merge[7].g_data.data_q[42]$_DFF_P_``
   * - 3
     - 16.2
     - ``clk``
     - ``u_slice_0``
     - ``u_delivery.g_merge[6].g_data.data_q[40]$_DFF_P_``
   * - 4
     - 18.2
     - ``clk``
     - ``u_slice_1``
     - ``u_delivery.g_merge[6].g_data.data_q[29]$_DFF_P_``
   * - 5
     - 19.1
     - ``clk``
     - ``u_slice_0``
     - ``u_delivery.g_merge[3].g_data.data_q[1]$_DFF_P_``
   * - 6
     - 19.1
     - ``clk``
     - ``u_slice_1``
     - ``u_delivery.g_merge[6].g_data.data_q[24]$_DFF_P_``
   * - 7
     - 19.6
     - ``clk``
     - ``u_slice_0``
     - ``u_delivery.g_merge[1].g_data.data_q[57]$_DFF_P_``
   * - 8
     - 19.9
     - ``clk``
     - ``u_slice_0``
     - ``u_delivery.g_merge[1].g_data.data_q[60]$_DFF_P_``
   * - 9
     - 19.9
     - ``clk``
     - ``u_slice_0``
     - ``u_delivery.g_merge[2].g_data.data_q[43]$_DFF_P_``
   * - 10
     - 20.4
     - ``clk``
     - ``u_slice_0``
     - ``u_delivery.g_merge[1].g_data.data_q[59]$_DFF_P_``

.. list-table:: top-r22, hold at FF
   :header-rows: 1

   * - #
     - slack (ps)
     - clock
     - from
     - to
   * - 1
     - 14.8
     - ``clk``
     - ``u_return_path.rsp_valid[3]$_DFF_P_``
     - ``g_request[5].u_request_queue.u_prefetch_fifo.g_entry[2].data[28]$_DFF_P_``
   * - 2
     - 15.1
     - ``reg_clk``
     - ``reg_addr[5]``
     - ``u_reg_front.hold_addr[5]$_DFF_P_``
   * - 3
     - 15.2
     - ``reg_clk``
     - ``u_reg_front.u_core_reset_sync.stage[0]$_DFF_PN0_``
     - ``u_reg_front.u_core_reset_sync.stage[1]$_DFF_PN0_``
   * - 4
     - 15.4
     - ``clk``
     - ``u_east_ingress.push_entry[28]$_DFF_P_``
     - ``u_dispatch.slice_push_entry[44]$_DFF_P_``
   * - 5
     - 15.6
     - ``reg_clk``
     - ``reg_wdata[30]``
     - ``u_reg_front.hold_wdata[30]$_DFF_P_``
   * - 6
     - 16.4
     - ``reg_clk``
     - ``reg_addr[4]``
     - ``u_reg_front.hold_addr[4]$_DFF_P_``
   * - 7
     - 16.5
     - ``clk``
     - ``u_return_path.g_column[0].column_data[50]$_DFF_P_``
     - ``u_return_path.capture_data[33]$_DFF_P_``
   * - 8
     - 16.9
     - ``clk``
     - ``u_return_path.capture_tag[3]$_DFF_P_``
     - ``u_return_path.g_column[0].column_tag[1]$_DFF_P_``
   * - 9
     - 17.1
     - ``reg_clk``
     - ``reg_wdata[28]``
     - ``u_reg_front.hold_wdata[28]$_DFF_P_``
   * - 10
     - 17.5
     - ``reg_clk``
     - ``reg_wdata[29]``
     - ``u_reg_front.hold_wdata[29]$_DFF_P_``

.. list-table:: flat, setup at SS
   :header-rows: 1

   * - #
     - slack (ps)
     - clock
     - from
     - to
   * - 1
     - 14.9
     - ``clk``
     - ``u_slice_0/u_pending.g_entry[5].state_q[0]$_SDFFE_PP0P_``
     - ``u_slice_0/u_rays.g_ray[4].u_gate.u_icg``
   * - 2
     - 14.9
     - ``clk``
     - ``u_slice_1/u_pending.g_entry[5].state_q[0]$_SDFFE_PP0P_``
     - ``u_slice_1/u_rays.g_ray[4].u_gate.u_icg``
   * - 3
     - 14.9
     - ``clk``
     - ``u_slice_2/u_pending.g_entry[5].state_q[0]$_SDFFE_PP0P_``
     - ``u_slice_2/u_rays.g_ray[4].u_gate.u_icg``
   * - 4
     - 14.9
     - ``clk``
     - ``u_slice_3/u_pending.g_entry[5].state_q[0]$_SDFFE_PP0P_``
     - ``u_slice_3/u_rays.g_ray[4].u_gate.u_icg``
   * - 5
     - 14.9
     - ``clk``
     - ``u_slice_4/u_pending.g_entry[5].state_q[0]$_SDFFE_PP0P_``
     - ``u_slice_4/u_rays.g_ray[4].u_gate.u_icg``
   * - 6
     - 14.9
     - ``clk``
     - ``u_slice_5/u_pending.g_entry[5].state_q[0]$_SDFFE_PP0P_``
     - ``u_slice_5/u_rays.g_ray[4].u_gate.u_icg``
   * - 7
     - 18.5
     - ``clk``
     - ``u_slice_1/u_deliver.line_data[490]$_SDFF_PP0_``
     - ``u_delivery.g_merge[7].g_data.data_q[42]$_DFF_P_``
   * - 8
     - 21.1
     - ``clk``
     - ``tu_pop_ray[7]``
     - ``u_east_ingress.east_wake[1]$_DFF_P_``
   * - 9
     - 21.5
     - ``clk``
     - ``u_slice_2/u_rays.g_ray[36].index_q[3]$_DFFE_PP_``
     - ``u_slice_2/u_issue.selected_held_slot[2]$_DFF_P_``
   * - 10
     - 21.5
     - ``clk``
     - ``u_slice_3/u_rays.g_ray[36].index_q[3]$_DFFE_PP_``
     - ``u_slice_3/u_issue.selected_held_slot[2]$_DFF_P_``

.. list-table:: flat, hold at FF
   :header-rows: 1

   * - #
     - slack (ps)
     - clock
     - from
     - to
   * - 1
     - 14.8
     - ``clk``
     - ``u_return_path.rsp_valid[3]$_DFF_P_``
     - ``g_request[5].u_request_queue.u_prefetch_fifo.g_entry[2].data[28]$_DFF_P_``
   * - 2
     - 15.1
     - ``reg_clk``
     - ``reg_addr[5]``
     - ``u_reg_front.hold_addr[5]$_DFF_P_``
   * - 3
     - 15.2
     - ``reg_clk``
     - ``u_reg_front.u_core_reset_sync.stage[0]$_DFF_PN0_``
     - ``u_reg_front.u_core_reset_sync.stage[1]$_DFF_PN0_``
   * - 4
     - 15.3
     - ``clk``
     - ``u_slice_0/u_rays.g_ray[50].depth_q[1]$_SDFF_PP0_``
     - ``u_slice_0/u_rays.g_ray[50].eligible_q$_DFF_P_``
   * - 5
     - 15.3
     - ``clk``
     - ``u_slice_1/u_rays.g_ray[50].depth_q[1]$_SDFF_PP0_``
     - ``u_slice_1/u_rays.g_ray[50].eligible_q$_DFF_P_``
   * - 6
     - 15.3
     - ``clk``
     - ``u_slice_2/u_rays.g_ray[50].depth_q[1]$_SDFF_PP0_``
     - ``u_slice_2/u_rays.g_ray[50].eligible_q$_DFF_P_``
   * - 7
     - 15.3
     - ``clk``
     - ``u_slice_3/u_rays.g_ray[50].depth_q[1]$_SDFF_PP0_``
     - ``u_slice_3/u_rays.g_ray[50].eligible_q$_DFF_P_``
   * - 8
     - 15.3
     - ``clk``
     - ``u_slice_4/u_rays.g_ray[50].depth_q[1]$_SDFF_PP0_``
     - ``u_slice_4/u_rays.g_ray[50].eligible_q$_DFF_P_``
   * - 9
     - 15.3
     - ``clk``
     - ``u_slice_5/u_rays.g_ray[50].depth_q[1]$_SDFF_PP0_``
     - ``u_slice_5/u_rays.g_ray[50].eligible_q$_DFF_P_``
   * - 10
     - 15.4
     - ``clk``
     - ``u_east_ingress.push_entry[28]$_DFF_P_``
     - ``u_dispatch.slice_push_entry[44]$_DFF_P_``

Release 1.0 (slice-r15, top-r13)
--------------------------------

These are the ten worst setup paths at the slow corner (SS, 833 ps period) of slice-r15 and top-r13, and of flat
timing across both levels, read from the routed layouts in ``build/``. Each level was timed on its own database and
the router's SPEF in func mode (``constraints/npf_slice_func.sdc``, ``constraints/npf_func.sdc``) with propagated
clocks. Flat timing reads both final netlists and SPEFs as ``flow/flat_timing.tcl`` does, with ``FLAT_CORNER=slow``.
``flow/worst_paths.tcl`` writes the expanded reports and takes the routed length of every data net on the ten paths,
layer by layer, from the database's wires. The inputs, by the first 12 digits of their sha256:

.. list-table::
   :header-rows: 1

   * - Level
     - ``final.def``
     - ``final.odb``
     - ``final.spef``
     - ``final.v``
   * - ``npf_slice`` (slice-r15)
     - ``7a0f31df7cda``
     - ``f478b59d18c9``
     - ``5037cf16f264``
     - ``406335b8bd7c``
   * - ``npf`` (top-r13)
     - ``9c580e6b757b``
     - ``4d72fe6db0be``
     - ``4252a7bf4f50``
     - ``caadff059baa``

The levels were timed from ``final.odb``, which the flow writes together with ``final.def`` from the same result. With
the router's SPEF the worst setup slack is +1.20 ps in the slice, +3.26 ps at the top and +1.21 ps flat. These are the
figures of ``make route-check-LEVEL`` and ``make flat-timing``. Sign-off extracts its own parasitics and reads +3.922
ps and +0.303 ps. The same endpoint can differ by up to 21.5 ps between the two extractions, in both directions, so
the top's paths come in another order, while the classes are the same. Sign-off's worst top path, u_slice_0's line
data into ``g_merge[0].g_data.data_q[38]``, reads +21.81 ps here. Sign-off's per-endpoint list
(``build/signoff/npf/timing/func/SS/sta.tsv``) has the merge at +0.303 ps and +1.9 ps (+21.81 ps and +23.57 ps here),
u_dispatch into u_slice_1 at +3.0 ps (+23.57 ps here) and the east ingress ports at +9.0 ps (+3.26 ps here). Sign-off
thus reads three of the spine's long lines about 21 ps slower than the router's SPEF, but u_slice_1 into
``g_merge[7].g_data.data_q[60]`` 4.9 ps faster (+12.19 ps against +7.25 ps) and the east ingress 5.7 ps faster.

The columns of the tables are sums over the data path from the launch point to the endpoint. A driver's arc counts as
cell delay and the arc from a driver to the next input pin as wire delay, so that launch, cell and wire delay add up
to the data arrival. Skew is the launch clock's latency minus the capture clock's, with both in parentheses. For an
input port the launch is the reference register whose clock arrival the port budget counts from (marked ref). At the
top a slice is launched at its ``clk`` pin, and its own tree, clock-to-output and output logic are in the slice's arc.
Stages count cell arcs. The detour ratio divides a net's routed length by the Manhattan distance between the centres
of its driver and sink pins. For a net with fanout it also counts the branches to the other sinks, and on a net of a
few microns the pin centres can put it below 1.

Classes and limits
------------------

Slice, select registers into lane and ray state (paths 1 to 3, 5 and 7 to 10). The lookup push and pop select
registers feed the lanes' ``offer_held_slot`` registers and the rays' state through 19 to 24 stages, 650 to 687 ps of
cells and 15 to 38 ps of wire. The select registers are clocked behind the input clock gate at 586 ps, the lane
registers at 484 to 495 ps, so the launch is 90 to 102 ps late, of which the pessimism removal gives 17.0 ps back. The
longest nets are 20 to 94 um on M5 and M6, and the single-sink ones run within 1.36 of their Manhattan distance. This
class is limited by cell delay in deep logic and by clock skew. No layout-only change of the three helps it. Wire is 2
to 5% of the data path's delay, its routes are already on the slice's two top layers and nearly straight, and the
merge and spine lie at the top. The one lever in the layout is the tree. Clocking the select registers earlier trades
against the paths into them (+16.2 ps at worst) and against hold from them (+44.8 ps at SS, FF not checked), while
hold into them (the slice's worst, +9.3 ps here and +3.65 ps at FF in sign-off) improves. Balanced, that gives about 7
ps.

Slice, select registers into a ray clock gate (path 4). The enable of ``u_rays.g_ray[63].u_gate.u_icg`` is captured at
the gate's clock pin, 383.5 ps into the tree, 202.5 ps before the select registers launch, and the gate's setup is
70.7 ps. This class is limited by clock skew, which is inherent in a gate that sits high in the tree. Its wire is 6.4
ps, and no layout-only change helps.

Slice, ray state into a line SRAM (path 6). ``u_rays.g_ray[30].depth_q[0]`` reaches ``u_lines.u_bank_1.u_macro_high``
through 18 stages with 76.4 ps of wire, the most of any slice path. One net, ``net13906``, is 118.6 um with fanout 8
and carries 48.5 ps of it. Giving the far sink a repeater of its own could gain perhaps 5 to 15 ps on this path alone,
but the path is 2 ps from the slice's worst and this change would not move the slice's figure.

Top, east ingress ports into the push registers (paths 1, 2, 7, 9 and 10). ``tu_push_entry`` and ``tu_push_ray`` reach
``u_east_ingress`` through eight hold buffers of 22 to 31 ps each (222 to 257 ps together) and wires under 2 ps. The
375 ps input budget counts from a reference register clocked at 890.9 ps, while the push registers are clocked at 746
to 748 ps, 143 to 145 ps earlier. At FF, sign-off's reference register is clocked 72 ps before the push registers, so
hold needs the buffers. Sign-off reads +16.7 to +21.4 ps of hold at FF on these registers, and its FF hold report
shows a hold buffer at about 12.5 ps there. This class is limited by clock skew between the port's reference and the
capture registers and by its swing between corners. No layout-only change gains here without cost. One buffer fewer
would give about 28 ps of setup at SS and take 12.5 ps of hold at FF, leaving ``push_entry[49]`` at about +4 ps of
hold, below the top's present +11.5 ps.

Top and flat, long lines between the slices and the spine's east end (top paths 3 to 6 and 8, flat paths 1 to 5 and 7
to 10). The delivery merge (521 ``g_merge`` and 74 ``merge_*`` registers) stands at x = 574 to 781 um, beside the
``g_output`` stage and the ``tu_`` ports on the east edge. u_slice_1's line pins are 557 to 604 um away, and the
routes run within 1.06 of that distance, each net within 1.08 of its own. Between them stand 12 to 15 repeaters about
40 um apart, of 23 to 31 ps each (357 to 417 ps together), two or three gates of the merge (about 60 ps) and at most
one hold buffer. The wire adds only 46 to 63 ps. The line so costs about 0.76 ps a micron. The routes use M4 for 37 to
61% of their length, M6 for 25 to 35% and M2 for up to 18%. M4 and M6 are the horizontal layers above M2 (M7 is
vertical, and M8 and M9 carry the grid). In flat timing the slice's line registers are clocked behind two clock gates
at 861 to 865 ps, against 748 to 757 ps at the merge, so the launch is 108 to 115 ps late. The paths from
``u_dispatch`` into u_slice_1's ``lookup_push_entry`` are the same line in the other direction (flat paths 9 and 10,
about 630 um, 58 to 65 ps of wire). This class is limited by a long wire, and the figures point at the buffer spacing
rather than at the layers.

For this class, layout-only changes compare as follows:

* Buffer spacing. Fitted to the stage figures (about 16 ps intrinsic and 1.0 ps/fF for BUFx6f, 20 ps and 1.1 ps/fF for
  BUFx3, and the SPEF's 7.0 ps for 74 um of M6 and M7), a first-order repeater model gives 0.72 ps a micron at the
  present 40 um spacing (0.76 measured) and falls to 0.5 to 0.6 ps a micron at 90 to 120 um. Over the 510 um of line
  this is about 100 ps (70 to 130 ps) on the u_slice_0 and u_slice_1 paths. It costs no other figure that was read
  here. The two merge data pins looked up keep 113 and 125 ps of hold at FF in sign-off, the slices' min paths into
  the merge have 123 to 358 ps at SS here, the slews stay far below the 320 ps limit (213 ps at worst now), and there
  are fewer cells. This is the change that gains most, and it is an estimate that has not been tried.
* Placement of the merge. Moving the merge registers west by d gains about 0.76 ps/um times d on u_slice_0 and
  u_slice_1 (+9.26 and +7.25 ps) and loses as much on u_slice_4 and u_slice_5 (+193 and +148 ps) and on the merge's
  own outputs (+199 ps). They balance near 90 um at about +75 ps. Whether the spine has room there was not checked,
  and top-r11's fences overflowed in the same strip.
* Layer assignment of the spine buses. Moving the M4 share to M6 (0.0119 against 0.0203 of resistance per micron in
  the platform's RC, with similar capacitance) would save some 20% of the 46 to 63 ps of wire, about 10 ps. M6 over
  the spine is shared with the return data and the other buses, so this would cost routing elsewhere. Sign-off's
  extraction puts more delay on some of these lines than the router's, so the share that layers decide may be larger
  there.

Any of these gains lifts the top's worst figure only to the next class. With the router's SPEF that is the east
ingress at +3.26 ps, which is already the top's worst. In sign-off it is u_dispatch into u_slice_1 at +3.0 ps, which
is the same long line and gains with the same spacing, and after that the east ingress at +9.0 ps. Flat timing stays
at the slice's +1.21 ps.

Flat timing. The ten worst flat paths are the slice's paths 1 (+1.206 ps, in all six slices) and 2 (+1.480 ps, in
four), within 0.003 ps of the slice alone. Flat, the launch is 136 to 141 ps late and the pessimism removal 62.6 to
65.7 ps, and skew less pessimism removal equals the slice's own (73.5 ps on path 1, 75.8 ps on path 2). The table
below therefore lists the ten worst paths that reach or leave the top's own registers and ports. Against the top
alone, the slice-to-merge paths gain 4.3 ps. The east ingress gains 14.7 ps, because the block's mean clock arrival,
which its budget counts from, lies 14.7 ps earlier than the top's reference.

Slice
-----

.. list-table::
   :header-rows: 1

   * - #
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Cell (ps)
     - Wire (ps)
     - Skew (ps)
     - Stages
   * - 1
     - ``lookup_push_select[37]$_DFF_P_``
     - ``g_lane[3].u_lane.offer_held_slot[4]$_DFF_P_``
     - 1.20
     - 686.5
     - 30.3
     - +90.5 (586.0 / 495.5)
     - 22
   * - 2
     - ``lookup_push_select[3]$_DFF_P_``
     - ``g_lane[0].u_lane.offer_held_slot[0]$_DFF_P_``
     - 1.48
     - 676.5
     - 29.3
     - +92.8 (585.9 / 493.2)
     - 21
   * - 3
     - ``lookup_push_select[3]$_DFF_P_``
     - ``g_lane[2].u_lane.offer_held_slot[0]$_DFF_P_``
     - 1.52
     - 683.9
     - 15.0
     - +101.6 (585.9 / 484.3)
     - 22
   * - 4
     - ``lookup_push_select[3]$_DFF_P_``
     - ``u_rays.g_ray[63].u_gate.u_icg``
     - 2.66
     - 542.7
     - 6.4
     - +202.5 (585.9 / 383.5)
     - 15
   * - 5
     - ``lookup_push_select[3]$_DFF_P_``
     - ``g_lane[0].u_lane.offer_held_slot[4]$_DFF_P_``
     - 2.87
     - 684.6
     - 23.0
     - +94.7 (585.9 / 491.3)
     - 22
   * - 6
     - ``u_rays.g_ray[30].depth_q[0]$_SDFF_PP0_``
     - ``u_lines.u_bank_1.u_macro_high``
     - 3.18
     - 655.1
     - 76.4
     - +58.1 (560.3 / 502.2)
     - 18
   * - 7
     - ``lookup_push_select[3]$_DFF_P_``
     - ``g_lane[0].u_lane.offer_held_slot[5]$_DFF_P_``
     - 3.28
     - 662.8
     - 28.5
     - +92.7 (585.9 / 493.2)
     - 22
   * - 8
     - ``lookup_push_select[3]$_DFF_P_``
     - ``g_lane[2].u_lane.offer_held_slot[5]$_DFF_P_``
     - 3.32
     - 681.7
     - 15.0
     - +101.6 (585.9 / 484.4)
     - 22
   * - 9
     - ``lookup_push_select[37]$_DFF_P_``
     - ``g_lane[3].u_lane.offer_held_slot[1]$_DFF_P_``
     - 3.63
     - 650.1
     - 38.3
     - +96.6 (586.0 / 489.4)
     - 24
   * - 10
     - ``lookup_pop_select[40]$_DFF_P_``
     - ``u_rays.g_ray[5].state_q[2]$_SDFFE_PP0P_``
     - 5.29
     - 652.4
     - 35.2
     - +98.1 (586.4 / 488.3)
     - 19

The two longest data nets of each path, with routed length by layer, detour and wire delay::

    1  net1818  rebuffer1818/Y -> remap14429/B1  fanout 12
       70.9 um (M6 41.0  M5 20.5  M3 4.8  M2 3.0  M4 1.5), detour 1.66 of 42.6 um, 7.49 ps
    1  _054004_  _100924_/Y -> _102892_/B  fanout 8
       60.3 um (M6 31.9  M5 26.4  M3 1.0  M2 0.6  M4 0.5), detour 1.07 of 56.2 um, 11.66 ps
    2  net29698  rebuffer32388/Y -> _100461_/B1  fanout 10
       58.5 um (M5 33.8  M6 19.9  M4 3.6  M3 1.0  M2 0.3), detour 1.95 of 30.0 um, 8.94 ps
    2  net14244  remap21539/Y -> rebuffer32388/A  fanout 2
       48.0 um (M6 34.3  M5 12.7  M4 0.9), detour 1.12 of 43.0 um, 8.46 ps
    3  net18764  rebuffer21059/Y -> remap20073/A2  fanout 17
       21.5 um (M5 15.4  M4 2.8  M3 2.1  M2 1.3), detour 1.85 of 11.6 um, 2.96 ps
    3  _053862_  remap20073/Y -> _100821_/B  fanout 7
       19.5 um (M5 13.7  M3 3.2  M2 1.8  M4 0.5  M6 0.3), detour 1.17 of 16.6 um, 2.70 ps
    4  _046671_  _093600_/Y -> rebuffer18961/A  fanout 9
       50.1 um (M6 31.8  M5 11.6  M4 4.2  M3 2.3  M2 0.3), detour 11.73 of 4.3 um, 1.26 ps
    4  net5229  rebuffer5229/Y -> remap14426/A1  fanout 2
       17.4 um (M4 16.2  M5 0.9  M2 0.2  M3 0.1), detour 1.00 of 17.3 um, 1.20 ps
    5  _051242_  _098162_/Y -> _100256_/B2  fanout 4
       55.2 um (M6 38.4  M5 16.3  M3 0.2  M4 0.2  M2 0.1), detour 1.07 of 51.4 um, 7.57 ps
    5  _053751_  remap16724/Y -> _100689_/B  fanout 1
       33.2 um (M6 18.0  M5 9.9  M4 4.7  M3 0.6  M2 0.1), detour 0.99 of 33.5 um, 2.75 ps
    6  net13906  rebuffer13906/Y -> _093357_/A1  fanout 8
       118.6 um (M4 50.7  M6 45.6  M5 12.4  M2 5.9  M3 3.9), detour 1.16 of 102.0 um, 48.50 ps
    6  net30070  rebuffer33077/Y -> rebuffer21028/A  fanout 6
       111.7 um (M6 70.2  M5 39.8  M4 1.0  M3 0.6  M2 0.2), detour 2.20 of 50.9 um, 9.83 ps
    7  net15869  rebuffer16858/Y -> rebuffer16856/A  fanout 4
       76.9 um (M6 52.9  M5 23.2  M4 0.5  M3 0.2  M2 0.1), detour 2.85 of 27.0 um, 6.73 ps
    7  _053638_  _100558_/Y -> remap20249/A  fanout 1
       53.9 um (M6 35.8  M5 14.7  M4 3.3  M3 0.1), detour 1.36 of 39.7 um, 7.61 ps
    8  _054680_  remap20078/Y -> _101619_/B  fanout 7
       27.7 um (M5 13.5  M3 9.5  M4 2.5  M2 2.1), detour 4.07 of 6.8 um, 2.24 ps
    8  net18764  rebuffer21059/Y -> remap20078/B2  fanout 17
       21.5 um (M5 15.4  M4 2.8  M3 2.1  M2 1.3), detour 10.35 of 2.1 um, 1.36 ps
    9  _056019_  _102939_/Y -> remap20265/B  fanout 1
       82.8 um (M6 48.2  M5 34.1  M3 0.4  M4 0.2), detour 1.33 of 62.5 um, 14.96 ps
    9  net1818  rebuffer1818/Y -> remap14429/B1  fanout 12
       70.9 um (M6 41.0  M5 20.5  M3 4.8  M2 3.0  M4 1.5), detour 1.66 of 42.6 um, 7.49 ps
   10  _048191_  _095113_/Y -> _099659_/C  fanout 4
       94.3 um (M6 84.0  M4 5.1  M5 2.5  M3 2.1  M2 0.6), detour 1.06 of 88.9 um, 20.40 ps
   10  net3513  rebuffer3513/Y -> remap21533/A  fanout 9
       27.0 um (M6 18.7  M4 4.3  M5 1.8  M3 1.8  M2 0.3), detour 1.47 of 18.3 um, 2.74 ps

Top
---

.. list-table::
   :header-rows: 1

   * - #
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Cell (ps)
     - Wire (ps)
     - Skew (ps)
     - Stages
   * - 1
     - ``tu_push_entry[50]``
     - ``u_east_ingress.push_entry[50]$_DFF_P_``
     - 3.26
     - 261.6
     - 0.8
     - +143.2 (890.9 ref / 747.7)
     - 9
   * - 2
     - ``tu_push_entry[41]``
     - ``u_east_ingress.push_entry[41]$_DFF_P_``
     - 5.72
     - 257.4
     - 1.7
     - +145.3 (890.9 ref / 745.6)
     - 8
   * - 3
     - ``u_slice_1``
     - ``u_delivery.g_merge[7].g_data.data_q[60]$_DFF_P_``
     - 7.25
     - 1174.7 (slice arc 687.5)
     - 49.3
     - -419.6 (333.7 / 753.3)
     - 19
   * - 4
     - ``u_slice_1``
     - ``u_delivery.g_merge[5].g_data.data_q[35]$_DFF_P_``
     - 7.98
     - 1176.1 (slice arc 693.3)
     - 46.3
     - -418.1 (333.7 / 751.8)
     - 17
   * - 5
     - ``u_slice_1``
     - ``u_delivery.g_merge[2].g_data.data_q[47]$_DFF_P_``
     - 8.74
     - 1163.9 (slice arc 679.8)
     - 58.8
     - -422.8 (333.7 / 756.5)
     - 15
   * - 6
     - ``u_slice_1``
     - ``u_delivery.merge_entry[54]$_DFF_P_``
     - 8.84
     - 1151.7 (slice arc 689.4)
     - 62.9
     - -414.9 (333.7 / 748.6)
     - 18
   * - 7
     - ``tu_push_ray[2]``
     - ``u_east_ingress.push_ray[2]$_DFF_P_``
     - 9.35
     - 253.4
     - 1.4
     - +143.2 (890.9 ref / 747.7)
     - 8
   * - 8
     - ``u_slice_1``
     - ``u_delivery.merge_entry[12]$_DFF_P_``
     - 10.26
     - 1152.3 (slice arc 707.8)
     - 56.6
     - -414.7 (333.7 / 748.4)
     - 17
   * - 9
     - ``tu_push_entry[49]``
     - ``u_east_ingress.push_entry[49]$_DFF_P_``
     - 10.58
     - 253.1
     - 1.3
     - +144.8 (890.9 ref / 746.1)
     - 8
   * - 10
     - ``tu_push_entry[6]``
     - ``u_east_ingress.push_entry[6]$_DFF_P_``
     - 10.58
     - 251.8
     - 1.6
     - +145.0 (890.9 ref / 746.0)
     - 8

The two longest data nets of each path::

    1  tu_push_entry[50]  tu_push_entry[50] -> hold17156/A  fanout 1
       9.2 um (M4 6.8  M6 1.4  M5 1.0), detour 1.00 of 9.3 um, 0.23 ps
    1  net677  input677/Y -> u_east_ingress.push_entry[50]$_DFF_P_/D  fanout 1
       4.5 um (M4 4.2  M3 0.2  M2 0.1), detour 0.94 of 4.8 um, 0.16 ps
    2  tu_push_entry[41]  tu_push_entry[41] -> hold41148/A  fanout 1
       13.9 um (M4 11.9  M5 1.8  M6 0.2), detour 1.00 of 13.9 um, 0.48 ps
    2  net40505  hold41152/Y -> hold41153/A  fanout 1
       5.9 um (M4 3.7  M3 2.1  M2 0.2), detour 0.99 of 6.0 um, 0.24 ps
    3  net4912  rebuffer4912/Y -> rebuffer4911/A  fanout 1
       74.0 um (M7 41.6  M6 30.6  M5 1.3  M4 0.3  M3 0.2), detour 1.00 of 74.3 um, 7.00 ps
    3  net25697  load_slew26037/Y -> load_slew36129/A  fanout 1
       54.5 um (M6 46.1  M4 5.8  M5 2.4  M7 0.1), detour 1.05 of 52.1 um, 4.78 ps
    4  net15224  rebuffer15240/Y -> load_slew36734/A  fanout 1
       59.0 um (M4 59.0  M2 0.1), detour 1.00 of 59.1 um, 5.09 ps
    4  _10024_  u_slice_1/line_data[355] -> rebuffer4452/A  fanout 1
       58.4 um (M5 41.7  M4 16.4  M3 0.3), detour 1.00 of 58.5 um, 6.66 ps
    5  net23668  load_slew24008/Y -> rebuffer4013/A  fanout 1
       68.5 um (M6 51.8  M5 8.1  M4 6.1  M3 1.8  M2 0.7), detour 1.00 of 68.7 um, 7.60 ps
    5  net4013  rebuffer4013/Y -> load_slew24841/A  fanout 1
       59.8 um (M6 37.4  M4 16.3  M2 5.0  M5 0.7  M7 0.3  M3 0.1), detour 1.02 of 58.8 um, 7.84 ps
    6  net33875  load_slew34522/Y -> _24477_/A  fanout 1
       54.4 um (M4 28.2  M2 11.9  M6 10.2  M5 2.9  M3 1.2), detour 1.08 of 50.4 um, 7.38 ps
    6  _09659_  u_slice_1/line_entry[54] -> load_slew25658/A  fanout 1
       51.8 um (M5 42.7  M3 8.7  M4 0.4), detour 1.00 of 51.7 um, 6.27 ps
    7  tu_push_ray[2]  tu_push_ray[2] -> hold38185/A  fanout 1
       17.2 um (M6 15.5  M7 1.7), detour 1.00 of 17.2 um, 0.41 ps
    7  net37543  hold38190/Y -> hold38191/A  fanout 1
       6.0 um (M4 4.8  M3 0.9  M2 0.3), detour 0.97 of 6.2 um, 0.24 ps
    8  net3508  rebuffer3508/Y -> rebuffer3509/A  fanout 1
       85.9 um (M6 61.1  M7 24.4  M4 0.2  M3 0.1  M5 0.1), detour 1.06 of 81.1 um, 10.46 ps
    8  net5583  rebuffer5583/Y -> load_slew32626/A  fanout 1
       65.6 um (M6 65.2  M7 0.1  M2 0.1  M4 0.1), detour 1.00 of 65.3 um, 5.45 ps
    9  tu_push_entry[49]  tu_push_entry[49] -> hold38033/A  fanout 1
       15.0 um (M6 9.6  M4 4.6  M5 0.6  M2 0.2), detour 1.01 of 14.9 um, 0.44 ps
    9  net37390  hold38037/Y -> hold38038/A  fanout 1
       3.1 um (M3 2.1  M2 1.0), detour 1.00 of 3.1 um, 0.14 ps
   10  tu_push_entry[6]  tu_push_entry[6] -> hold38017/A  fanout 1
       14.6 um (M4 10.1  M2 3.1  M5 1.0  M6 0.2  M3 0.1), detour 1.02 of 14.3 um, 0.78 ps
   10  net37376  hold38023/Y -> hold38024/A  fanout 1
       3.5 um (M3 2.2  M2 1.2), detour 1.04 of 3.3 um, 0.14 ps

Flat
----

The ten worst flat paths that reach or leave the top's own registers and ports, from ``flat_paths_to_top.rpt`` and
``flat_paths_from_top.rpt`` together.

.. list-table::
   :header-rows: 1

   * - #
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Cell (ps)
     - Wire (ps)
     - Skew (ps)
     - Stages
   * - 1
     - ``u_slice_1/u_deliver.line_data[508]$_SDFF_PP0_``
     - ``u_delivery.g_merge[7].g_data.data_q[60]$_DFF_P_``
     - 11.60
     - 635.4
     - 53.5
     - +111.2 (864.5 / 753.3)
     - 21
   * - 2
     - ``u_slice_1/u_deliver.line_data[355]$_SDFF_PP0_``
     - ``u_delivery.g_merge[5].g_data.data_q[35]$_DFF_P_``
     - 12.83
     - 639.1
     - 50.2
     - +110.1 (862.0 / 751.8)
     - 19
   * - 3
     - ``u_slice_1/u_deliver.line_data[175]$_SDFF_PP0_``
     - ``u_delivery.g_merge[2].g_data.data_q[47]$_DFF_P_``
     - 13.13
     - 627.3
     - 60.7
     - +107.6 (864.1 / 756.5)
     - 17
   * - 4
     - ``u_slice_1/u_deliver.line_entry[54]$_SDFF_PP0_``
     - ``u_delivery.merge_entry[54]$_DFF_P_``
     - 13.78
     - 617.0
     - 65.1
     - +112.7 (861.3 / 748.6)
     - 20
   * - 5
     - ``u_slice_1/u_deliver.line_entry[12]$_SDFF_PP0_``
     - ``u_delivery.merge_entry[12]$_DFF_P_``
     - 14.92
     - 599.2
     - 75.0
     - +115.3 (863.8 / 748.4)
     - 19
   * - 6
     - ``tu_push_entry[50]``
     - ``u_east_ingress.push_entry[50]$_DFF_P_``
     - 17.98
     - 261.6
     - 0.8
     - +128.5 (876.2 ref / 747.7)
     - 9
   * - 7
     - ``u_slice_1/u_deliver.line_data[346]$_SDFF_PP0_``
     - ``u_delivery.g_merge[5].g_data.data_q[26]$_DFF_P_``
     - 18.42
     - 632.0
     - 49.3
     - +110.2 (862.0 / 751.8)
     - 19
   * - 8
     - ``u_slice_1/u_deliver.line_data[379]$_SDFF_PP0_``
     - ``u_delivery.g_merge[5].g_data.data_q[59]$_DFF_P_``
     - 18.82
     - 616.4
     - 60.7
     - +113.7 (864.8 / 751.1)
     - 17
   * - 9
     - ``u_dispatch.slice_push_entry[34]$_DFF_P_``
     - ``u_slice_1/lookup_push_entry[34]$_DFF_P_``
     - 18.94
     - 591.0
     - 64.8
     - +134.5 (869.6 / 735.1)
     - 18
   * - 10
     - ``u_dispatch.slice_push_entry[52]$_DFF_P_``
     - ``u_slice_1/lookup_push_entry[52]$_DFF_P_``
     - 19.09
     - 596.0
     - 58.2
     - +137.6 (870.2 / 732.5)
     - 16

The two longest data nets of each path. A net that crosses a slice edge is named by its top part, and its
length adds the slice's piece from the output buffer or to the input buffer::

    1  net4912  rebuffer4912/Y -> rebuffer4911/A  fanout 1
       74.0 um (M7 41.6  M6 30.6  M5 1.3  M4 0.3  M3 0.2), detour 1.00 of 74.3 um, 6.99 ps
    1  net25697  load_slew26037/Y -> load_slew36129/A  fanout 1
       54.5 um (M6 46.1  M4 5.8  M5 2.4  M7 0.1), detour 1.05 of 52.1 um, 4.78 ps
    2  _10024_  u_slice_1/output900/Y -> rebuffer4452/A  fanout 1
       69.3 um (M5 50.9  M4 16.8  M3 1.6), detour 1.01 of 68.8 um, 10.24 ps
    2  net15224  rebuffer15240/Y -> load_slew36734/A  fanout 1
       59.0 um (M4 59.0  M2 0.1), detour 1.00 of 59.1 um, 5.09 ps
    3  net23668  load_slew24008/Y -> rebuffer4013/A  fanout 1
       68.5 um (M6 51.8  M5 8.1  M4 6.1  M3 1.8  M2 0.7), detour 1.00 of 68.7 um, 7.60 ps
    3  net4013  rebuffer4013/Y -> load_slew24841/A  fanout 1
       59.8 um (M6 37.4  M4 16.3  M2 5.0  M5 0.7  M7 0.3  M3 0.1), detour 1.02 of 58.8 um, 7.84 ps
    4  _09659_  u_slice_1/output1178/Y -> load_slew25658/A  fanout 1
       57.1 um (M5 42.7  M3 11.7  M4 2.7), detour 1.01 of 56.7 um, 7.96 ps
    4  net33875  load_slew34522/Y -> _24477_/A  fanout 1
       54.4 um (M4 28.2  M2 11.9  M6 10.2  M5 2.9  M3 1.2), detour 1.08 of 50.4 um, 7.38 ps
    5  net3508  rebuffer3508/Y -> rebuffer3509/A  fanout 1
       85.9 um (M6 61.1  M7 24.4  M4 0.2  M3 0.1  M5 0.1), detour 1.06 of 81.1 um, 10.46 ps
    5  _09617_  u_slice_1/output1132/Y -> load_slew35165/A  fanout 1
       74.3 um (M5 39.8  M3 30.6  M4 2.4  M6 1.2  M2 0.3), detour 1.05 of 70.5 um, 18.63 ps
    6  tu_push_entry[50]  tu_push_entry[50] -> hold17156/A  fanout 1
       9.2 um (M4 6.8  M6 1.4  M5 1.0), detour 1.00 of 9.3 um, 0.23 ps
    6  net677  input677/Y -> u_east_ingress.push_entry[50]$_DFF_P_/D  fanout 1
       4.5 um (M4 4.2  M3 0.2  M2 0.1), detour 0.94 of 4.8 um, 0.16 ps
    7  net26583  load_slew26923/Y -> load_slew36614/A  fanout 1
       60.0 um (M4 30.6  M6 28.4  M5 1.0  M3 0.1), detour 1.02 of 59.1 um, 5.21 ps
    7  net26788  load_slew27128/Y -> load_slew36766/A  fanout 1
       59.1 um (M4 58.0  M2 1.1), detour 1.00 of 59.2 um, 5.61 ps
    8  net26797  load_slew27137/Y -> rebuffer6445/A  fanout 1
       83.6 um (M6 45.6  M4 37.4  M5 0.4  M2 0.1  M3 0.1), detour 1.00 of 83.4 um, 8.21 ps
    8  net4524  rebuffer4524/Y -> rebuffer4525/A  fanout 1
       82.9 um (M6 61.2  M4 14.8  M5 2.7  M2 2.6  M7 1.5  M3 0.2), detour 1.06 of 78.5 um, 14.09 ps
    9  net15138  rebuffer15154/Y -> rebuffer15156/A  fanout 1
       102.6 um (M4 102.3  M5 0.2), detour 1.00 of 102.5 um, 14.88 ps
    9  net15140  rebuffer15156/Y -> u_slice_1/input45/A  fanout 2
       102.4 um (M5 42.7  M7 36.9  M6 20.5  M3 2.1  M4 0.1), detour 1.11 of 92.2 um, 12.26 ps
   10  net15980  rebuffer16141/Y -> rebuffer16143/A  fanout 1
       100.0 um (M6 99.0  M7 0.4  M5 0.4  M4 0.1), detour 1.01 of 99.1 um, 11.72 ps
   10  net7194  rebuffer7194/Y -> rebuffer7199/A  fanout 2
       99.3 um (M6 98.2  M2 0.8  M5 0.2  M4 0.1), detour 1.01 of 98.6 um, 8.58 ps

Running it
----------

Each level ran through the flow's ``run`` target with the variables of the ``final_timing`` rule (``ROUTER`` is the
router that ``tools/tools.mk`` names), at four threads and
the slow corner, in a scratch work folder (``WORK`` below), about 4 s each::

   make -C WORK -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/LEVEL/config.mk WORK_HOME=WORK \
     OPENROAD_EXE=$ROUTER NUM_CORES=4 run RUN_SCRIPT=$PWD/flow/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths \
     CORNERS=slow FINAL_ODB=$PWD/build/LEVEL/final.odb FINAL_SPEF=$PWD/build/LEVEL/final.spef \
     CONSTRAINTS_SDC=$PWD/constraints/LEVEL_func.sdc \
     WORST_PATHS_REPORT=WORK/LEVEL_paths.rpt WORST_PATHS_NETS_OUT=WORK/LEVEL_nets.tsv

Flat timing took the ``flat-timing`` rule's variables with ``FLAT_CORNER=slow``, ``DESIGN_CONFIG`` of ``npf`` and
``WORST_PATHS_REPORT=WORK/flat_paths.rpt``, about 33 s. Besides the ten worst paths of each group it writes
``flat_paths_to_top.rpt`` (paths into the top's registers and outputs) and ``flat_paths_from_top.rpt`` (paths from the
top's registers and inputs into the slices). The nets of the flat paths were then measured in each level's database,
under 1 s each::

   WORST_PATHS_NETS=LIST WORST_PATHS_REPORT=OUT FINAL_ODB=build/LEVEL/final.odb \
     $ROUTER -no_init -threads 4 -exit flow/worst_paths.tcl

The list holds one net, driver and sink a line, with ``-`` for the net of the other pin or for the net's port. The
tables were drawn from the reports and net lists by a scratch parser, not kept in the project, that stops at any line
it does not know and checks that launch, cell and wire delay add up to each path's arrival. The net measure stops when
its decoded length exceeds the database's own or falls short of it by more than 1% and 1 um. Each check was seen to
stop on a corrupted report, an unknown line, an unknown net or pin and a broken decoder.

Not checked
-----------

Only the slow corner and func mode were timed. The FF hold figures quoted above come from sign-off's own FF run, not
from these layouts' SPEF, and no hold was timed at FF here. Why the router's SPEF and sign-off's extraction differ by
up to 21.5 ps on the same path was not traced. In flat timing the wire arc from a slice's output buffer to the top's
first repeater (5.3 ps on flat path 1, against 1.3 ps from the slice pin at the top) appears to include the slice's
piece of the net, but how the two SPEFs join there was not examined. No layout was changed. The gains above are
estimates from the path figures and a first-order repeater model, and the room in the spine for a moved merge or for
more M6 was not looked at.
