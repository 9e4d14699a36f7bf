top-r01
=======

First placement of the block (11,439 cells, 5,213 registers) with six abstracts of
slice-r02 (LEF from ``write_abstract_lef -bloat_occupied_layers``, one timing view a
corner, written without port drivers).

The first attempt stopped in detailed placement::

   [WARNING DPL-0004] Placed in rows check failed (4192).
    PHY_EDGE_ROW_820_2_Left_4
   [ERROR DPL-0033] detailed placement checks failed during check placement.

Hard placement blockages kept cells out of the two plain channels, but the channels still
had rows, and the end caps and taps placed in them stood inside the blockages. The fix
cuts the channels' rows instead: the row halo beside each slice is half a channel
(5.832 um), so no row, tap or cell is left there, and the blockages went.

The run then placed::

   worst slack max -315.6
   tns max -15988.4
   worst slack min -1.5

The worst paths end at ``scan_out`` ports, which the functional constraints give a 333 ps
output delay, from slices up to 700 um away from the scan pins in the middle of the north
edge, and at the slices' ``rst_n`` pins, whose timing view asks 395 ps of setup for the
test-mode reset bypass inside the slice. Of the functional paths, dispatch to the west
slices (-128 ps on ``u_slice_1/push_ray[5]``) and delivery from them (-123 ps on
``merge_data[48]``) were worst.
