slice-r06-grt
=============

A first look past placement: the placed database of slice-r06 taken through the flow's
stock clock tree and global routing steps, in a scratch copy with 4 threads and none of
the project's own clock or routing settings. It decided that the slice cannot be routed
in its present floorplan and density, before any detailed routing was tried.

The clock tree reached every register with 450.5 to 486.0 ps of latency, 35.5 ps of skew
and at most 37.9 ps of slew, and repair left the design at 67% utilization (24,560 um2
with macros). Global routing failed (GRT-0116)::

   Layer   Resource   Demand   Usage   Overflow
   M2       560161    290415   51.8%     13828
   M3       795654    476517   59.9%      7140
   M4       601264    369266   61.4%     15109
   M5       904505    493098   54.5%      8557
   M6       571064    374700   65.6%     28729
   Total   3432648   2003996   58.4%     73363

   38% of the die asks for more than detailed routing can fill, up to 303% near (90.1, 118.6) um
   4029 nets must cross the edge of the area from (91.8, 93.5) to (159.6, 145.3) um,
   but the router counts 2979 tracks across it

The crowded region is the upper middle of the slice, between the stack macros of the
two channels and above the back-to-back middle pair of line macros, where the ray records
and their 64-way selects sit. The total wire length is 1.43 m. Average use is under 60%
on every layer, so the fault is where the wires go, not their sum.

A second try (slice-r07-grt) placed the same netlist at a placement density of 0.40 in
place of 0.60 and routed it the same way. It spread the cells and lengthened the wires,
and did not help: 78,812 overflows, 31% of the die above capacity, up to 291% near
(88.9, 124.3) um, beside the second stack macro. Spreading alone is therefore ruled out.

What follows: the slice's logic must spread over more of its area and its wires must get
a way out of the region above the middle macros. The next run is to try, each at global
route, a floorplan with the stack macros moved off the north edge beside the channels,
placement blockages over the middle, and the records'
selects pipelined so that they do not converge on one spot; utilization stays at 62%.
