Slice mutants and sign-off after the repairs
=============================================

After the repairs of runs/repairs-r01.rst, the slice's whole sign-off run caught 25 of its 30 drawn mutants, one under
the bar of 26. The layouts slice-r21 and top-r24 did not change here. This record covers the five survivors, the
testbench run that was added for one of them, and the sign-off call that followed.

Survivors
---------

The mutants of the draw are placed in ``u_slice_0`` of the top's testbench. Each survivor was traced to its cell in
the sign-off command's mutated netlist (``build/signoff/npf_slice/mutants``):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Effect at the ports
   * - 5
     - In bank 3's second free-slot search, the pair of slots 20 and 21 reads as taken.
     - When every other free slot of bank 3 is taken first, the bank's next free slot is found a cycle late, so a
       request leaves 12 edges after its push instead of 11. Otherwise only the slot in the tag changes.
   * - 15
     - Lane 0 drops its offer in every cycle that does not grant it.
     - Only the timing and order of requests under contention.
   * - 19
     - Lane 3 drops an offer with a free credit in every cycle that does not grant it.
     - As 15.
   * - 20
     - A reset does not open lane 2's clock.
     - The lane's round-robin pointer can keep its value through a reset, which changes only the order of requests.
   * - 30
     - Ray 12's candidate at depth 6 also counts a held line at depth 6 as below it.
     - None: a depth that holds a line is never a candidate.

The earlier analysis of survivor 5 (tag only) missed the nearly full bank. A copy of the RTL with that change (the
second search of bank 3 masked at slots 20 and 21) was run against a new case, written from the interface
specification, that fills the four line banks of slice 0 and then lets each ray alone pop two entries and push two.
The copy failed it, and the RTL passed::

   ERROR cycle 2276: ray 23, prefetch with a free credit: nc_req_valid rose 12 edges after the push in cycle 2263, expected 11
   ERROR cycle 2461: ray 27, prefetch with a free credit: nc_req_valid rose 12 edges after the push in cycle 2448, expected 11

In the fill, the k-th ray of each bank took slots k (top entry), 16 + k, 32 + k and 48 + k, because the lanes scan
each ray from its top down. Each ray's two pops then free two slots whose higher one is 16 to 31, so the pair 20 and
21 is reached for any lowest-first search. The case became its own run, ``+test=bank_refill``, which the slice's
configuration adds to its bench. In this work's bench runs the top's twelve runs took 32.7 to 39.1 s together, of the
bench's 40 s, depending on the machine's load, and the case costs about 1.5 s, so the top leaves it out. The case also
passed inside the latency run at ``LANES`` = 2 and 3 (``scripts/bench_lanes.sh``, all twelve runs at each).

The register run was widened in the same commit: the testbench's model saturated only the field bits of
``CREDIT_LIMIT`` and ``SCAN_DISTANCE``, where the specification saturates the whole written word, and the run wrote
no value beyond the fields. With 8 or 16, 0x8000_0000 and 0xFFFF_FFFF added, the old model fails the run and the
mended one passes.

Protocol models
---------------

``make model`` passed at commit bb005b5: ``npf_messages`` with 842,016 states in 24 s and ``npf_pipeline`` with
1,153,768 states in 158 s. The pipeline model keeps the lowest-first replay and drops a blocked candidate only with a
queue credit free (doc/model.rst), so it does not model the two repairs.

Sign-off
--------

The first call on commit 979531c was stopped in synthesis, because ``signoff/pending`` still listed
``npf_slice:mutants``, and a row under which nothing fails must be removed. The list was emptied (commit bb005b5).

``make signoff SIGNOFF_OPTIONS=--record`` then ran on a clean clone of commit bb005b5, with ``build/`` linked to an
empty folder, 21:32 to 23:57 UTC on 25 December (144 minutes), with no failed step. It rebuilt both levels byte for
byte as slice-r21 and top-r24 (slice DEF ``566ce0be11c4``, GDS ``65dc765efbc8``; top DEF ``6340b8ff2b6b``, GDS
``8a61b5b4fd47``). The slice's whole run::

   PASS  slack        66 of 66 items passed, 355 s
   PASS  bench        6 of 6 items passed, 2306 s
   PASS  coverage     3 of 3 items passed, 2374 s
   PASS  clocks       15 of 15 items passed, 2458 s
   PASS  drc          3 of 3 items passed, 2780 s
   PASS  mutants      2 of 2 items passed, 2950 s
   PASS  ir           2 of 2 items passed, 3082 s
   SIGNOFF PASS npf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the top's::

   PASS  slack        66 of 66 items passed, 233 s
   PASS  bench        16 of 16 items passed, 1568 s
   PASS  ir           2 of 2 items passed, 2133 s
   PASS  mutants      2 of 2 items passed, 2923 s
   PASS  drc          3 of 3 items passed, 4173 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS npf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The slice's mutants were caught 26 of 30 (86.7%), survivor 5 now by ``test=bank_refill``, and 17 of 20 in control.
The ``lock`` check had nothing to compare in a clone outside the project's usual tree, and ``signoff lock`` in the
project's tree gave LOCK PASS on the same limits. ``--record`` rewrote ``runs/signoff.csv``, in which only the two
power figures moved, by under 0.3% (top 62.745 to 62.891 mW, slice 8.460 to 8.484 mW).

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup, hold at FF (sign-off)
     - +15.0 ps, +13.4 ps
     - +37.5 ps, +11.9 ps
   * - power, IR drop (sign-off)
     - 8.48 mW, 0.195%
     - 62.89 mW, 0.561%
   * - mutants overall, control
     - 26 of 30, 17 of 20
     - 26 of 30, 16 of 20
   * - lines and branches covered
     - 100%, 100%
     - 99.8%, 99.7%
   * - bench runs, simulated time together
     - 13.7 s (3 runs)
     - 30.7 s (12 runs)
   * - port-register skew, clock skew
     - 18.8 ps, 40.9 ps
     - 19.5 ps, 38.3 ps

Every own check in the call passed: routing checks of both levels, both floorplan checks, flat timing (+22.6 ps setup
at SS, +13.7 ps hold at FF), scan shift (8 of 8 and 56 of 56 chains), the four-state simulation (710 cycles, no
unknown output), equivalence of both final netlists, the power ratios (full load 76.075 mW, idle 10.2%, one slice
28.2%), SRAM enables and SRAM power, the repeated GDS of both levels (identical), the clock arrival (flat mean 583.5 ps,
spread 54.7 ps, offsets 13.4 and 1.3 ps, slice 341.7 ps) and the workload IR drop at 1.25 times full load (VDD 1.721%
+ 0.377% = 2.098%, VSS 1.984% + 0.371% = 2.354%).

``make handoff`` then collected the hand-off set from that build (60 files in ``SHA256SUMS``).

Not run
-------

* ``make signoff SIGNOFF_OPTIONS=--release`` and the DRC draws 2 and 3 on these layouts.
* The protocol models with the two repairs of runs/repairs-r01.rst.
* Layouts at ``LANES`` = 2 or 3: only the bench ran there.
