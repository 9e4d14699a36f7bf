top-r11 to top-r13
==================

The first runs on a new build machine, from committed files only: both levels rebuilt by
``make route-npf_slice views-npf_slice route-npf``, then ``make route-check-LEVEL`` and
``make flat-timing``. Each level repeats exactly at its pinned thread count: the slice of
slice-r14 (scratch, previous machine) came out with the same figures when rebuilt here.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold slow / fast (ps)
     - Flat setup / hold (ps)
   * - slice-r15
     - grid of slice-r14 committed; routed repair reads the constraints on extracted
       parasitics
     - +1.2
     - +9.3 / +5.2
     -
   * - top-r11
     - reset copies cleared with the synchronizer; reg_rst_n removal kept for repair
     - -68.5
     - +26.9 / +13.1
     -
   * - top-r12
     - routed repair reads the constraints on extracted parasitics
     - +7.8
     - +35.7 / +12.7
     - -52.0 / +24.9, +5.6
   * - top-r13
     - layout aims the clk outputs at the block's mean clock arrival
     - +3.3
     - +31.6 / +13.6
     - +1.2 / +23.0, +13.6

Every run ended with no router violation.

top-r11
-------

The rebuilt top missed setup on the request outputs only::

   nc_req_addr[5] (output)              1268.33 1336.83  -68.51 (VIOLATED)

although the routed repair had reported +1.6 ps for the same layout. The port budgets take
as reference the register whose clock arrival is nearest the mean at the moment the
constraints are read. The repair read them right after routing, on the tree step's
estimates, and so aimed at another reference than the routed layout's own timing. The
repair now extracts the routed layout, reads the parasitics and only then the
constraints (top-r12).

The output buffer's head register stood 240 um from its pins, with the whole request
cluster (queues, arbiter, buffer) at the east end of the west column, drawn there by the
spine stages of the far slices. Three trials fenced the cluster at the west end, judged at
global route, and all overflowed where the cluster was pressed against the fence's east
side and crossed by the 512 return data wires:

.. list-table::
   :header-rows: 1

   * - Fence
     - Worst global-route area
   * - exclusive, 40 um wide
     - 201% at (37.6, 226.9) um
   * - inclusive, 100 um wide
     - 354% at (92.3, 53.6) um, and along x = 98.6 um
   * - exclusive, 16 um wide
     - 195% at (13.7, 226.9) um

None was kept.

top-r12 and top-r13
-------------------

With the constraints read on extracted parasitics the routed top met setup, but flat
timing of both final netlists missed by 52.0 ps on the same outputs. Flat timing takes the
mean over every register of the block, most of them in the slices, and that mean lies
64.5 ps before the top's own (``nc_req_addr[13]`` required at 1309.0 ps flat against
1373.5 ps at the top). The layout constraints now add 65 ps to the output delay of the
``clk`` outputs, so that the repair closes them against the block's mean; the sign-off
modes keep the specification's budgets. top-r13 meets setup and hold at both levels and
in flat timing.
