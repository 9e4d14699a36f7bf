slice-r03
=========

As slice-r02, with the list of barred cells applied in the placement repair and the
floorplan step's early repair turned off (REMOVE_ABC_BUFFERS = 1), on the view that an
unplaced repair without wires only swaps Vt blindly (22,363 swaps in slice-r01).

::

   worst slack max -139.8
   tns max -97720.3
   placed: cells and taps 8424.8 um2, utilization 62.81%

Setup came out 31 ps worse than slice-r02 and TNS half as bad again. The early repair
does help, since the placement's own repair starts from a faster netlist and then meets
its limit of effort later. The next run keeps the early repair and applies the list of
barred cells before it.
