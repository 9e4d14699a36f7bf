Slice repairs through layout (slice-r20, slice-r21, top-r23, top-r24)
=====================================================================

Two faults of the slice were found at the block's ports. A scan lane held an offer that could
never issue once the credit limit fell under the lines that its ray had in use, or once the
ray's own demand took its last credit, and no other ray of that lane was prefetched again. In a
loaded slice a replay token always took the lowest ready pending entry, so a higher ready entry
waited until the traffic stopped. Each was mended at its cause in the slice RTL, with a test in
the testbench's workload run that fails without the mend. The route stage's digest also took in
``flow/vt_recover.tcl``, which it had missed. Both levels were then laid out again from the
mended RTL. The outline, macro placement, pins, constraints and margins did not change.

Tests
-----

The four cases of ``test=workload`` (doc/verification.rst, section Directed cases), on the RTL
before the mends (commit e207fe7) and after them (commit 1c3b786):

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
   * - credit limit lowered to 1 under a waiting offer
     - ray 12 not requested within 100 edges of its push (11 expected)
     - requested 11 edges after the push
   * - the same, lowered back to 2
     - ray 270 not requested within 100 edges
     - requested 11 edges after the push
   * - the ray's demand takes its last credit under the offer
     - ray 76 not requested within 400 cycles
     - requested
   * - replay under load, 16 rays of slice 3 for 1,500 cycles
     - 9 pops over the 124-cycle limit, the longest 651 cycles after its line
     - longest 58 cycles

The same cases failed at ``LANES`` = 2 before the mends (replay waits up to 555 cycles in a run of 2,000 cycles). After
them, ``make bench-lanes`` passed all 16 items of the top's bench at ``LANES`` = 2 and 3, and
the sign-off command's bench at ``LANES`` = 4 (see Sign-off below).

The first replay mend moved its pointer on every token that found a ready entry, also on one
that a forced bank stops. With the 16 rays on one bank, where the write buffer forces the bank
often, pops then waited up to 118 and 153 cycles after their lines (2,000 and 3,000 cycles of
traffic). Keeping the pointer on such a token gave 71 to 80 cycles on five seeds, and that is
the mend in the RTL. The case keeps four banks, because its bound of 124 cycles is derived for
tokens that a forced bank seldom stops (68 cycles for eight tokens and the pipeline, with one
more round of eight as the allowance).

The mended RTL also failed ``test=resets_min`` once: ``rst_n`` was asserted in the same time
step as a rising edge of ``clk`` (3958.000 ns), and the monitor read the outputs before their
asynchronous clear. The monitor now judges that one edge as the last cycle out of reset.

Layouts
-------

slice-r20 and top-r23 were laid out in a scratch work tree from the first replay mend, and
slice-r21 and top-r24 from the RTL on main. Figures are from the flow's own extraction (``make
route-check-LEVEL``, ``make flat-timing``, ``make clock-arrival``) and from
``scripts/cell_counts.py`` and ``scripts/netlist_shares.py``:

.. list-table::
   :header-rows: 1

   * - figure
     - slice-r19, top-r22
     - slice-r20, top-r23
     - slice-r21, top-r24
   * - slice setup, hold SS / FF (ps)
     - +8.9, +14.5 at FF
     - +11.3, +24.7 / +11.5
     - +12.2, +28.5 / +13.7
   * - top setup, hold SS / FF (ps)
     - +11.8, +14.8 at FF
     - +45.4, +44.1 / +14.3
     - +44.8, +30.7 / +10.2
   * - flat setup, hold SS / FF (ps)
     - +14.9, +33.5 / +14.8
     - +11.3, +36.7 / +14.1
     - +22.6, +28.5 / +13.7
   * - flat mean ``clk`` insertion at SS, spread
     - 614.0 ps, 50.9 ps
     - 581.5 ps, 45.8 ps
     - 583.5 ps, 54.7 ps
   * - slice insertion at SS from its pin
     - 336.2 ps
     - 336.4 ps
     - 341.7 ps
   * - hold buffers, slice / top / block
     - 4,436 / 8,552 / 35,168
     - not counted
     - 4,785 / 7,991 / 36,701
   * - SLVT share, slice / top
     - 25.0% / 23.7%
     - not counted
     - 25.9% / 29.2%

The slice synthesizes to 55,163 cells with 7,569 flip-flops (three more, the replay pointer).
The flat mean insertion now meets its limit of 600 ps. The clock structure and its scripts are
those of top-r22, and the figure moved with the new placement of both levels, for reasons that
were not traced path by path. Draws of the same
structure gave 593 to 614 ps on top-r20 to top-r22 (runs/clock-r01.rst), so the margin of
16.5 ps rests on this draw and is not one that a later layout can count on.
The row ``clock_arrival_flat_insertion`` was taken off ``signoff/pending``.

The slice's utilization rose with its hold and repair buffers from 59.88% to 60.25%, inside the
floorplan check's 62 +- 2%, so ``npf_slice_floorplan_utilization`` was taken off
``signoff/pending`` too. Its margin is 0.25 points.

Sign-off
--------

``make signoff SIGNOFF_OPTIONS=--record`` ran on a clean clone of commit a619b06, with ``build/`` linked to an empty
folder. It built both levels from the RTL to GDS in about 12 minutes, byte for byte the layouts of the scratch tree
(slice DEF ``566ce0be11c4``, GDS ``65dc765efbc8``; top DEF ``6340b8ff2b6b``, GDS ``8a61b5b4fd47``, SHA-256 prefixes).

The slice's whole run ended in SIGNOFF FAIL after 4,031 s, with 27 checks passed and ``mutants`` failed::

   FAIL  mutants      1 of 2 items passed, 2880 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  clocks       15 of 15 items passed, 4031 s
   SIGNOFF FAIL npf_slice (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.0's draw left survivors 5, 15, 20 and 30 (runs/mutants-r06.rst). The mends moved the draw onto the lane's
new term, whose survivor 19 drops an offer with a free credit that is not granted at once, as survivor 15 does. Both
change only the order of requests, which the interface specification leaves free, so no test from it can catch
them. A case for the second free slot of each bank was added (commit a619b06) against survivor 5, from a copy of the
RTL in which that search's result, or the top node of its tree, was stuck at 0: the case failed there (ray 379 rose
12 edges after its push, ray 383 13 edges after its pop). The mutant of the draw was not that form. It survived the
case on slice 5, and again on slice 0 (commit c29b5fb; the slice's bench puts its mutants in ``u_slice_0``) in
``signoff run signoff/npf_slice.toml --only lock,design,bench,coverage,mutants``, which gave the same 25 of 30. It is
the survivor that the verification plan already analysed as changing only the slot of a request. The miss stands in
``signoff/pending`` as ``npf_slice:mutants``.

The top's first whole run in that call was killed by the kernel for lack of memory after 6 checks, because a partial
run of the top's bench and mutants ran beside it (two of its mutant proofs took 8.5 GB each). The call was then
stopped in the project's own checks, after both routing checks, both floorplan checks, flat timing, both scan shifts,
the four-state simulation and both equivalence checks had passed (figures as in the table above). The clean clone
was brought to commit c29b5fb, which changes only the testbench and documents, and the top's whole run was repeated
alone on the same build:

::

   PASS  mutants      2 of 2 items passed, 2495 s
   PASS  drc          3 of 3 items passed, 4422 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail npf_slice: build/signoff/npf_slice/report.json says FAIL
   SIGNOFF FAIL npf (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top passed but ``levels``, which fails because the slice's report does: setup +37.5 ps, hold
+11.9 ps at FF, 62.75 mW, IR drop 0.561%, port-register skew 19.5 ps, mutants 26 of 30 and 16 of 20 in control.

The own checks that the call did not reach ran on the byte-identical layouts of the scratch tree: the power checks
(full load 76.075 mW at TT with 15.800 mW in the clock network, idle 10.2%, one slice 28.2%, SRAM enables and SRAM
power passed), the repeated GDS streams of both levels (identical) and the clock arrival check (all five limits
passed). The workload IR check (``make power-ir``) then ran there with
both levels' reports: at 1.25 times full load VDD 1.721% top + 0.377% slice = 2.098% and VSS 1.984% + 0.371% =
2.354%, against 3%.

Not run
-------

* One ``make signoff`` call from empty that ends in SIGNOFF PASS at both levels: the slice's mutants stay under the
  bar, and the top's whole run and the last own checks ran outside the call, as above.
* ``make signoff SIGNOFF_OPTIONS=--release`` and the DRC draws 2 and 3 on these layouts.
* The protocol models (``make model``), which keep the lowest-first replay and drop a blocked
  candidate only with a queue credit free (doc/model.rst).
* Layouts at ``LANES`` = 2 or 3: only the bench ran there.
