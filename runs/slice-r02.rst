slice-r02
=========

Outline derived from slice-r01's repaired area (8,110 um2), with heights on two rows
(0.54 um) instead of 2.16 um, which brings the block to 2.001:1 at 247.536 x 141.480 um.
Setup repair ran inside the placement stage.

::

   worst slack max -108.7
   tns max -61967.9
   worst slack min -8.1
   placed: cells and taps 8260.5 um2, macros 13572.4 um2, core 35021.4 um2, utilization 62.34%

The placed netlist held 5,179 INVxp33 (R), 1,499 INVxp33 (L), 1,173 HB1xp67 and 1,106 INVxp67
cells. The platform bars every xp cell for routability, and synthesis bars them too, but
the flow applies that list only in global placement and design repair: the floorplan
step's early repair and the repair in the detailed placement step took them freely. The
figures above are therefore not comparable with a legal netlist, and the run was not
kept. The fix applies the list in both places (``flow/dont_use.tcl``).
