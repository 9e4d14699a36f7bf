Synthesis and the number of scan lanes
======================================

The plan sets ``LANES`` after the first synthesis to the value whose slice comes nearest
45,000 cells. The slice was synthesized alone at SS with RVT, LVT and SLVT cells by
``tools/synth.tcl`` (the top with the slices as black boxes).

.. list-table::
   :header-rows: 1

   * - RTL
     - LANES = 2
     - LANES = 3
     - LANES = 4
   * - first complete slice (commit 6c12a0d)
     - 52,040 cells, 8,646 flip-flops, -31 ps
     - 52,881 cells, 8,725 flip-flops, -78 ps
     - 52,078 cells, 8,803 flip-flops, -80 ps
   * - after the timing rework (commit 5d05fc2)
     - 54,663 cells, 8,683 flip-flops, +9 ps
     - not run
     - 55,723 cells, 8,840 flip-flops, +3 ps

Slack is the synthesis tool's layout estimate. No value comes near 45,000: the three
differ by under 2%, because the per-ray line records and prefetch view (4,300
flip-flops) and the 512-bit line registers (2,600) do not scale with the lanes, while the
plan's estimate assumed that a third of the slice did. The function is kept and
``LANES`` stays at the planned 4, which also keeps one lane for each stack macro. At
55,723 cells the slice is within the sign-off size bar (1.5 x 90,000) and fits the
machine's one-level limit of about 110,000 cells.

The top synthesizes to 14,819 cells and 6,293 flip-flops (commit 5d05fc2), well under
its planned 30,000: the spine is mostly wide pipeline registers.

Netlist shares (``scripts/netlist_shares.py``, synthesized netlists of commit 5d05fc2):

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT share
     - Flip-flops behind clock gates
   * - ``npf_slice``
     - 12.3%
     - 99.7% of 8,840
   * - ``npf``
     - 0.1%
     - 95.6% of 6,293

Cells of the final layouts
--------------------------

The plan estimated about 45,000 placed cells a slice and 30,000 at the top, 300,000 for the block. The closure run
(commit 535cf1d, slice-r15 and top-r17) places 79,766 cells in each slice and 54,344 at the top, 532,940 for the block
with its six slices, not counting 4,443 and 6,327 tap cells, fill, decap and the macros. ``scripts/cell_counts.py``
sorts each final DEF by origin, from the synthesized netlist's instance names and the names that the layout flow
gives to the cells it adds::

   python3 scripts/cell_counts.py build/LEVEL/final.def --synth build/LEVEL/synth.v --macro MACRO

.. list-table::
   :header-rows: 1

   * - Cells
     - ``npf_slice`` slice-r15
     - ``npf`` top-r17
     - ``npf_slice`` slice-r19
     - ``npf`` top-r22
   * - synthesized logic and registers
     - 51,431
     - 14,556
     - 50,833
     - 14,741
   * - logic remapped by timing repair
     - 2,904
     - 517
     - 3,528
     - 190
   * - hold buffers
     - 13,588
     - 15,910
     - 4,436
     - 8,552
   * - timing repair and slew buffers
     - 9,472
     - 21,436
     - 9,518
     - 23,592
   * - port buffers
     - 1,220
     - 1,272
     - 1,230
     - 1,386
   * - clock tree
     - 891
     - 604
     - 414
     - 335
   * - tie cells
     - 260
     - 49
     - 260
     - 45
   * - placed cells (sign-off ``placed_cells``)
     - 79,766
     - 54,344
     - 70,219
     - 48,841

The release 1.1 layouts (slice-r19 and top-r22, runs/clock-r01.rst) place 470,155 cells for the block, against 532,940
in release 1.0. Their hold buffers fall from 97,438 to 35,168, because the trees are shorter and
better balanced, the scan chains follow the tree's leaves, and one delay cell stands for several buffers.

Scan adds no cells of its own: every scanned flip-flop is swapped for the kit's scan flip-flop, which holds the
multiplexer, and the few flip-flops with an asynchronous clear (the synchronizers) stay out of the chains.

The slice's synthesized logic alone (54,609 cells) is already above the estimate, because the per-ray line records,
prefetch view and 512-bit line registers do not shrink with the lanes (section above). Layout then adds 45%: 13,588
hold buffers for the fast corner, of which 3,603 end on a scan flip-flop's scan input alone (traced through the
buffer chains of ``final.v``; the rest were not sorted further), and 9,472 timing repair buffers. The top synthesizes to half its estimate, but
its 512-bit buses cross the 789 um spine, and buffering them for slew and timing (21,436) and hold repair at the east
ingress and the merge more than triple it. top-r16 had 49,762 cells; top-r17's routed repair added about 4,000 timing
repair buffers, since it now sees the west outputs against sign-off's reference register (runs/top-r17.rst).
