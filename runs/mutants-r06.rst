Mutants after the fixed-latency run (commit 550b4c1)
=====================================================

Both levels stood one mutant under the overall bar of 26 of 30. The draws had not moved since r05; the survivors,
from ``mutants/mutants.csv`` of ``signoff run --only lock,design,mutants`` at each level on commit d5457b4, were::

   npf_slice
   2   npf_slice_lane.sv:224: g_lane[0].u_lane.member_takeover[8] stuck at 0 in 'member_takeover[pick]'
   5   npf_slice_pkg.sv:31: 'any[2 * i] || any[2 * i + 1]' stuck at 0, in u_slots.g_bank[3].second_any
   15  npf_slice_lane.sv:149: 'offer_stale || offer_hit_now' stuck at 1 in g_lane[0].u_lane.offer_drop
   20  npf_slice_lane.sv:157: reset stuck at 0 in 'lane_active <= 1'b1;', in g_lane[2].u_lane.lane_active
   30  npf_slice_rays.sv:292: bit 0 of a constant inverted in '3'(i) > index_q[j]', in u_rays.g_ray[12].above_held

   npf
   0   npf_slice_lines.sv:124: u_slice_3.u_lines.older inverted as the condition of 'buffer_bank[older]'
   7   npf_slice_lane.sv:238: u_slice_5.g_lane[2].u_lane.pick_valid inverted in 'pick_valid || offer_valid'
   9   npf_slice_pending.sv:192: u_slice_2.u_pending.busy stuck at 1
   16  npf_reg_front.sv:82: u_reg_front.acknowledge_prev is never reset
   29  npf.sv:318: 'replay_select != 6'd0' stuck at 1 in 'pop_valid || (replay_select != 6'd0)'

Diagnosis
---------

Slice mutant 2 clears the takeover bit in the view that lane 0 registers at the read of its ninth ray (ray 32 of the
slice). A prefetch of that ray that must take over a held line is then not granted in its offer cycle, and goes out
one cycle later from the offer's own view. Under load this only moves a request, which the specification left free.
In an idle block it is a fixed one-cycle delay of one ray's request, but the specification gave no request timing.

Top mutant 0 forces the newer waiting line's bank instead of the older's when the write buffer is full and a third
line returns. The verification plan had judged it invisible because "the write buffer never holds waiting lines of
two banks at once". That claim was wrong. A bounded model check of ``npf_slice_lines`` alone (SymbiYosys, smtbmc with
Yices, depth 24, zero start, the slice clock behind a clock gate with a free enable, at most one bank targeted a
cycle) asserted that a full buffer holds one bank, and failed in 7 steps: two returns of bank A wait while pops read
bank A in two cycles, and a third return, of bank B, meets a pop of bank B. The older bank-A line is written out by
force, the bank-B return takes its place, and the buffer holds lines of banks A and B. A fourth return then forces
bank A under the design and bank B under the mutant, which delays a bank-B pop that found its line. The interface
specification's row for this case was also loose: it said that any delivery at a full buffer is made later, where
the design delays only deliveries from the forced bank.

Top mutant 16 was checked for equivalence. A miter of ``npf_reg_front`` against a copy without the asynchronous
reset of ``acknowledge_prev`` (Yosys: ``proc``, ``flatten``, ``miter -equiv -flatten -make_assert``,
``clk2fflogic``, ``techmap``, ``aigmap``, ``setundef -zero -init``, ``write_aiger -zinit``; the synchronizers and the
clock gate model included, all inputs free) was proved by ABC's ``pdr -a`` (both outputs, converged, 0.3 s). The
same miter against a copy without the reset of ``reg_ack`` failed at frame 11, so the check can fail. Mutants 7, 9
and 29 hold clock enables open and change only power; the RTL assertions ``slice_clock_stops`` and
``delivery_clock_stops`` cover them, which the mutant check does not carry.

Fix
---

The interface specification (section Node requests and prefetch) now gives the request latency without contention:
a prefetch leaves 11 edges after its push, with a free credit or taking over a deeper line, and a demand 10 edges
after its pop. The write-buffer row now names the forced bank. A new testbench run, ``+test=latency``, checks the
request table on every ray of slice 0 and four rays of each other slice, and then, in each slice, four pops of banks
A, A, B and B against returns of banks A, A, B and a third bank, with every pop required to keep the fixed latency.
It runs at both levels. On scratch copies of the RTL it fails as intended::

   lane 0, ninth ray's takeover view cleared (slice mutant 2, in every slice):
   ERROR cycle 2220: ray 32, prefetch taking over a deeper line: nc_req_valid rose 12 edges after the push in cycle 2207, expected 11
   newer line's bank forced (top mutant 0, in every slice):
   ERROR cycle 151: pop of ray 5 in cycle 138 should have found its line: delivered after 12 cycles

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Overall (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors (overall draw)
     - Run
   * - ``npf``, before
     - 25
     - 17
     - 0, 7, 9, 16, 29
     - ``--only lock,design,mutants``, commit d5457b4
   * - ``npf``, after
     - 26
     - 17
     - 7, 9, 16, 29
     - ``--only lock,design,bench,coverage,mutants,gatesim``, commit 87dd4c0, 1,172 s at 5 jobs, all six passed
   * - ``npf_slice``, before
     - 25
     - 17
     - 2, 5, 15, 20, 30
     - ``--only lock,design,mutants``, commit d5457b4, 616 s at 4 jobs
   * - ``npf_slice``, after
     - 26
     - 17
     - 5, 15, 20, 30
     - whole run, commit 87dd4c0, mutants passed at 1,916 s of the run

The top's run on commit 550b4c1 met the bar and failed only on the stale pending row for its mutants ("nothing fails
under the pending row npf:mutants: remove the row"). Both mutant rows were then removed from ``signoff/pending``.

The top's 12 bench runs took 26.3 s together in the first of those runs and 25.4 s in the second (sums of
Verilator's wall times, each beside the slice's whole run). The new run took about 3.2 s of it.
