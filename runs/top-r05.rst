top-r05
=======

Placement of the top with a return spine register for each slice column, on the views of
slice-r06, made by ``make place-npf`` with the files of commit 5c312e9 (14,819 cells, 6,293
flip-flops). The die follows the new slice outline: 781.488 x 390.420 um.

In the run before (on the views of slice-r05, one return stage for all six slices) the
worst path ran from that stage to the far column::

   u_return_path.rsp_data[412] -> u_slice_5/rsp_data[412]   -38.8

The stage was placed near the west pin register, so the second hop crossed 600 um of
spine. With one copy a column, the long hop is the first one, from the pin register,
with no logic on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r04
     - top-r05
   * - WNS (ps)
     - -148.9
     - 27.0
   * - TNS (ns)
     - -4.5
     - 0.0
   * - Hold (ps)
     - 4.7
     - 2.7
   * - Utilization
     - 72.91%
     - 73.62%

top-r04's other misses were removed in between: the scan outputs have a false path in
func and capture, the reset reaches the regions through a flop copy each, and the
request queue heads are registers. The floorplan check passes (plain channels 11.664
um, slices R0 and MX, pins by edge), and the early sign-off check gives SIGNOFF PARTIAL.
