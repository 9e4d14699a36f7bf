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
