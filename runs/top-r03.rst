top-r03
=======

Block placement on the abstracts of slice-r04, with each column's slice scan ports moved
over that column on the north edge. In top-r02 (same views, scan pins in the middle)
``scan_out[12]`` of ``u_slice_1`` missed by 404 ps through a string of 20 buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r02
     - top-r03
   * - WNS (ps)
     - -404.4
     - -148.9
   * - TNS (ns)
     - -12.9
     - -4.5
   * - Hold (ps)
     - 0.1
     - 4.7

The worst path is still a scan output (``u_slice_1`` to ``scan_out[12]``, -148.9 ps),
then the reset from ``u_reset_control.u_reset_sync.hold_n`` to the slices' ``rst_n``
(-93.4 ps). Without scan ports and resets the worst paths are::

   u_config.drop_seen[0] -> u_config.dropped_returns[2]    -69.1
   u_dispatch.slice_push_ray[3] -> u_slice_1/push_ray[3]  -48.1
   u_dispatch.slice_pop_ray[2] -> u_slice_1/pop_ray[2]    -39.0

The floorplan check passed the slices' places and orientations, both channels at
11.664 um, the die at 2.001:1 and all 1,450 signal pins on their sides, and failed on the
grid's supply pins, which pdngen had put on M8. The next run names M9, the bump layer, for
them.
