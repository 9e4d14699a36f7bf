Brownsea-NPF timing constraints
===============================

The block is timed in three modes at each of its two levels, the top ``npf`` and the slice partition ``npf_slice``.
Each mode has one constraint file in ``constraints/``, which sets the mode's periods, budgets and case analysis and
sources the shared parts. Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``scan_en``
     - ``test_mode``
     - Top file
     - Slice file
   * - func
     - 833
     - 5000
     - 0
     - 0
     - ``npf_func.sdc``
     - ``npf_slice_func.sdc``
   * - capture
     - 833
     - 5000
     - 0
     - 1
     - ``npf_capture.sdc``
     - ``npf_slice_capture.sdc``
   * - shift
     - 10000
     - 10000
     - 1
     - 1
     - ``npf_shift.sdc``
     - ``npf_slice_shift.sdc``

The shared parts are arranged by clock and interface.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``npf_clocks.sdc``, ``npf_slice_clocks.sdc``
     - Clocks and their uncertainty.
   * - ``margins.sdc``
     - Units, derates, port drivers and loads (both levels).
   * - ``npf_slice_sram.sdc``
     - Derates of the SRAM macros.
   * - ``npf_west.sdc``, ``npf_east.sdc``, ``npf_north.sdc``
     - Node cache, traversal unit and register port budgets.
   * - ``npf_test.sdc``
     - Scan port budgets of the top.
   * - ``npf_crossings.sdc``
     - Bounds on the crossings between ``reg_clk`` and ``clk``.
   * - ``npf_slice_spine.sdc``
     - Budgets of the slice ports, which all face the spine.

A mode file finds its shared parts in its own folder. Where a flow reads a copy of the mode file from elsewhere, the
environment variable ``CONSTRAINTS_DIR`` must name ``constraints/``.

The layout flow of each level reads a fourth file, ``npf_layout.sdc`` or ``npf_slice_layout.sdc``. It is the func mode
with ``scan_en`` left free, so that the scan enable gets a buffer tree and the shift paths get hold repair, while the
sign-off modes hold the port again. At the top it also carries two aims for flat timing. The top's own registers are
clocked after the slices' registers, so the mean clock arrival over every register of the block, which flat timing
takes, lies before the top's own reference (64.5 ps at SS on top-r12, 19.4 ps at SS and 1 ps at FF on top-r16). The
layout therefore adds 65 ps to the output delay of the ``clk`` outputs and sets the minimum input delay of the ``clk``
inputs to -15 ps. The routing check reads the same file with ``LAYOUT_AIMS=0``, which leaves both aims out, so that it
judges the budgets below.

Sign-off times one corner a session and takes as the reference of the port budgets the register nearest that corner's
mean arrival. The layout flow loads the slow and the fast corner together, where the register nearest the mean of both
is another one, and the clock reconvergence credit between it and a launching register can differ by tens of
picoseconds (68 ps for the request buffer on top-r16). The layout file therefore sets ``port_reference_corner`` to the
slow corner, and ``port_reference`` in ``npf_clocks.sdc`` then takes the register nearest the slow corner's mean, as
sign-off does at SS. Without that setting it is the sign-off helper's choice.

Margins
-------

Every clock has 25 ps of setup and 8 ps of hold uncertainty. Cells and nets take a 5% derate, early and late. The
stack and line macros have typical views only, so they take 10% instead.

Every input is driven by ``BUFx4_ASAP7_75t_R``, clock ports included, and every output drives 8 fF. A partition's timing
view must be written without the driver, because the view would otherwise count the driver's delay into every arc.
With ``TIMING_VIEW=1`` in the environment, the files leave the drivers out and keep everything else.

Port budgets count from the mean clock arrival at the registers of the port's clock.

Hold repair
-----------

Hold is repaired twice. Before routing, the repair after the clock tree aims at 15 ps of hold slack at both corners
on placement estimates (``HOLD_SLACK_MARGIN``), and after routing the repair on extracted parasitics aims at 3 ps. The
15 ps follow from how far the estimate and sign-off's extraction differ at the endpoints that are near the margin.
``flow/hold_estimate.tcl`` times one final layout both ways at FF, endpoint by endpoint. On slice-r19
(9,456 endpoints within 30 ps of the margin) sign-off's extraction reads hold 0.5 ps worse on average, 4.9 ps worse at
the 5% quantile, 8.7 ps at 1% and 17.0 ps at 0.1%. The 15 ps thus cover all but about ten endpoints of a slice, which
the routed repair then mends, and sign-off read +12.5 ps. On release 1.0's slice, with its longer tree, the same
quantiles were 10.3, 21.3 and 27.6 ps. A smaller margin would save hold buffers and was not tried.

Hold buffers are the kit's smallest buffers and its four delay cells (``HB1xp67`` to ``HB4xp67``). The platform bars
every xp cell for routability, and the delay cells are freed from that bar alone, by ``flow/dont_use.tcl``. One delay
cell stands for three or four of the smallest buffers on a hold path, a single input and output keep its pin access
simple, and both levels routed with them without a router violation. In the slice they took the hold buffers from
6,550 to 4,303.

Scan chains are stitched again once the tree stands, with neighbours on one leaf driver wherever the chain allows
(Brownsea-NPF floorplan, section Scan), which took the slice's hold buffers on scan inputs from 2,302 to 221.

With fewer hold buffers, mostly RVT, the share of SLVT cells that timing repair chose rises. After the routed repair
``flow/vt_recover.tcl`` returns SLVT cells whose setup slack stays above the layout's margin to LVT, which has the same
footprint and pins, until the share is at 30%, two points inside the limit.

Top budgets
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func and capture
     - shift
   * - ``nc_*`` (west)
     - ``clk``
     - 330
     - 4000
   * - ``tu_*`` (east)
     - ``clk``
     - 375
     - 4000
   * - ``reg_*`` but ``reg_clk`` (north)
     - ``reg_clk``
     - 2500
     - 4000
   * - ``scan_in``, ``scan_out`` bits 0 to 54
     - ``clk``
     - 333
     - 4000
   * - ``scan_in[55]``, ``scan_out[55]``
     - ``reg_clk``
     - 2000
     - 4000
   * - ``rst_n``
     - ``clk``
     - 0 in func, held in capture (see exceptions)
     - 4000
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - case analysis
     - 4000

Each budget is the delay outside the block, for inputs and outputs alike, and the least delay is 0. The west, east
and register port figures are the specification's (Brownsea-NPF design plan, section Budgets), and the shift figure
is 40% of the 10 ns shift period.
Outside shift the scan ports carry no test data, and they keep the share of the period that they have in shift (40%).
Chain 55 runs through the ``reg_clk`` domain.

``nc_req_ready`` is the one input that is not registered next to its pin. It selects hold or advance of the request
output buffer, so its 330 ps budget has to hold through that selection.

Slice budgets
-------------

Every slice input is captured in a flip-flop or a clock gate enable next to its pin, and every output comes straight
from a flip-flop. The slice pins lie on the edge that faces the spine (Brownsea-NPF design plan, section Floorplan), so
a path across the slice boundary is a top register, a spine wire, the pin and a short wire to or from a slice register.

The figures below are for the slow corner. A flip-flop's clock to output is about 65 ps (LVT) to 85 ps (RVT) and its
setup about 20 ps. A wire on M4 or M6 with a buffer every 100 um costs about 40 ps per 100 um.

* The longest spine wire runs about 500 um, from the request pins of an east-column slice to the request queues at the
  west end of the spine. A return travels about 400 um from its spine stage to the far end of an outer column. With
  clock to output and a 5% derate the top's share comes to about 300 ps.
* Inside the slice the port registers stand in the channels at the spine edge, within about 60 um of their pins. An
  input needs about 45 ps up to the setup of its register. An output needs about 130 ps, since the flip-flops have an
  inverted output only and an inverter follows them.

Of the 808 ps that remain after uncertainty, the budget gives 500 ps (60% of the period) to the top, which leaves about
200 ps for detours and repair in the crowded spine. The slice keeps 308 ps for its own part of at most 130 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - func and capture
     - shift
   * - ``push_valid``, ``pop_valid``, ``rsp_valid``
     - 320
     - 5000
   * - every other port but ``clk``, ``scan_en`` and ``test_mode``
     - 500
     - 5000
   * - ``scan_en``, ``test_mode``
     - case analysis
     - 5000

The valids of pushes, pops and returns enable the clock gates of their input registers in
the same cycle. A gate drives a branch of several hundred registers, so its clock arrives
ahead of theirs by the branch's depth: 282 ps for the return gate in slice-r08, whose
return register is split over both channels. Against a 500 ps budget that path missed by
112 ps after the tree, so these three inputs leave 320 ps outside. The top drives them
from its dispatch and return registers in the spine, next to the slice edge.

The least delay is 0 both ways, since a top register may stand right at a slice pin. In shift a slice's scan ports
meet the top's scan ports through the top's own wiring from the north pins, at most about 900 um (400 ps). So the slice
is given the top's 4000 ps and up to 1000 ps for that wiring, 5000 ps in all.

These budgets must be checked again in flat timing of both levels, once the spine and the slice pins are placed.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``scan_en`` and ``test_mode`` held as in the mode table
     - all
     - ``scan_en`` selects the scan muxes and the clock gates' test enable, and ``test_mode`` bypasses the reset
       synchronizers.
   * - ``rst_n`` and ``reg_rst_n`` held at 1 (slice: ``rst_n``)
     - capture
     - The tester holds both resets inactive through the capture pulses and moves them only at shift speed, where the
       shift mode times them as inputs.
   * - ``set_max_delay -ignore_clock_latency`` of one ``clk`` period from ``reg_clk`` to ``clk`` and back, with
       ``set_false_path -hold``
     - all (top)
     - The request and acknowledge toggles cross through two-flop synchronizers, and the address, write data and read
       data that they qualify are held still by the handshake. The bound lets a held word settle before the
       synchronized toggle lets it be captured. The clocks have no fixed phase, so hold is not checked.
   * - ``set_max_delay -ignore_clock_latency`` from ``rst_n`` (833) and ``reg_rst_n`` (2500 + 833), with
       ``set_false_path -hold``
     - func (top)
     - Both resets are asserted asynchronously and released through a two-flop reset synchronizer in each domain, so
       only their wires to those synchronizers are bounded, to one ``clk`` period after the input delay. ``reg_rst_n``
       carries the register port budget as its input delay. A reset has no fixed phase to either clock, so hold is
       not checked. The layout's constraints keep the removal check of ``reg_rst_n`` at its synchronizer, which the
       shift mode times, so that hold repair gives that wire its delay. The layout holds ``test_mode`` at 0 and so
       never times the bypass into the register port's flip-flops, which shift mode times too: one delay cell stands
       ahead of that bypass input (``flow/npf/reset_delay.tcl``).

At the slice ``rst_n`` comes from the top's ``clk``-domain reset synchronizer, so in func and shift it is timed as an
ordinary input within the spine budget.

In shift the clock gates' test enable is held at 1. OpenSTA then passes no rising edge through the gates, so its own
reports leave the registers behind them untimed in that mode, although the sign-off timing covers them.
