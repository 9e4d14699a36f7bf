top-r06 to top-r10
==================

The first routed tops. Each run places, builds the tree, routes and writes GDS for the top
against the slice's views of that time, through ``make route-npf route-check-npf``; the
figures are the project's timing of the final layout with extracted parasitics, one corner
a session.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold slow / fast (ps)
     - Router violations
   * - top-r06
     - first route, slice of slice-r08, scratch work folder
     - -324.9
     - -14.6 (fast)
     - 0
   * - top-r07
     - rst_n counted from the clock source; delivery stage gated per 64 bits from the
       east ingress
     - -75.5
     - -17.2 / -18.3
     - 0
   * - top-r08
     - repair on the routed layout (``flow/eco.tcl``); slice of slice-r12
     - -24.1
     - +43.8 / +13.9
     - 0
   * - top-r09
     - layout constraints with scan_en free
     - -361.1
     - +3.2 / +4.9
     - 0

top-r06
-------

Two faults of the constraints and one of the design showed. The input delay of ``rst_n``
counted from the registers' mean clock arrival, 975 ps once the tree was built, so its
833 ps bound to the reset synchronizers could never be met; it now counts from the clock
source. The delivery stage had one clock gate for its 585 registers, whose clock arrived
140 ps ahead of the other top registers, with an enable from the six slices' valids
across the spine. The gates now open from a four-stage copy of the east ingress valids,
and there is one gate for each 64 bits of the line. The slice abstract first blocked
every pin, and then 284 of its M5 pins, from the top's router (runs/slice-r08.rst).

The tree put the slices' clock pins at 328 to 380 ps and the top's registers at 850 to
1,050 ps, by extracted timing, against a balance of 13 ps in the tree builder's own
estimate; the registers in the middle of the spine came about 60 ps later than those at
its ends.

top-r07 and top-r08
-------------------

With the gates split, the worst paths are the lines from the west column's slices to the
delivery stage, about 590 ps of wire and buffers (``u_slice_0/line_data[280]`` to
``u_delivery.g_merge[4]``), captured about 90 ps ahead of the slices' own registers. The
repair on the routed layout took the top from -75.5 to -24.1 ps and mended hold.
A trial that let the routed tree spend 60 ps of skew on late paths reached -10.1 ps in
a scratch copy, but -382.6 ps in the flow, and was not kept.

top-r09
-------

With scan_en free in the layout constraints, the slices' views take their own scan enable
trees as setup at their ``scan_en`` pins, up to 361 ps over a cycle, and the repair spent
itself there. The top now leaves scan_en untimed in its layout constraints; its signoff
modes hold it by case analysis as before (top-r10).

top-r10
-------

The top's layout constraints leave scan_en untimed and the scan ports' setup to shift mode,
keeping their hold for repair. The routed top has no router violation and meets hold
(+24.6 ps slow, +13.3 ps fast); setup misses by 23.3 ps with the layout constraints and by
40.4 ps with the func constraints, on the delivery stage, the request outputs and
``east_wake``. Flat timing of both final netlists gives -22.8 ps of setup at the slow
corner and +4.1 / +8.2 ps of hold. The routed top is equivalent to its RTL, and all 56
chains shift through the final netlists.
