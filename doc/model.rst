Brownsea-NPF protocol models
============================

The request, return, pop and replay protocol of a slice is checked with two Murphi models, explored
exhaustively with rumur. ``model/npf_messages.m`` treats the traversal unit, one slice and the node cache
as agents that exchange messages in any interleaving. ``model/npf_pipeline.m`` steps one slice, the parts
of the top that talk to it and the node cache one clock cycle at a time. ``model/run.sh`` builds both,
runs them with 4 threads and exits non-zero when a model reports an error or does not finish in five
minutes.

Both models use one slice with two rays. Ray r has its own stack macro, line bank and scan lane, as rays
0 and 1 do in the RTL. Each stack holds two entries and each bank two slots, and a ray has two line
records, so the credit limit is 1 or 2. The pending table has one entry for each ray, where the slice
allocates the lowest free of its eight entries (see the cut list below). A replay token takes the next
ready entry after the one replayed last, in rotation over the entries. A pointer holds the entry
replayed last. It starts at the last entry after reset, so the first token takes the lowest ready
entry, and it moves only when a token delivers a line. The models check the following.

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - Invariant: a slot is owned by at most one line record. A request is never issued with a tag that is
       still outstanding, and every outstanding tag has a record in state requested.
   * - Data
     - Each pushed entry carries a node id, and the node cache returns the id of the requested entry. A
       delivered line must carry the id of the delivered entry.
   * - Order
     - The delivered entry must be the entry that the traversal unit popped, and a line must arrive only
       for a ray with a pop outstanding. With at most one pop outstanding per ray this is the pop order.
       In the message model a replay token must not pass over a ready pending pop more often than there
       are other entries. The pipeline model does not check the replay order.
   * - No lost pop
     - Liveness: from every reachable state a state without an outstanding pop can be reached (for each
       ray in the message model, for both rays at once in the pipeline model).
   * - Deadlock
     - rumur's stuttering check (a state whose every enabled rule leads back to itself), and in the
       message model the liveness that the slice can always drain (no pending pop, nothing in a
       channel).
   * - Structure
     - Invariant: a line record that is not popped lies inside its ray's stack, and no two such records
       share a stack index.

Node ids
--------

Distinct ids for every pushed entry would make the state space unbounded, and a pool of ids that are
recycled multiplies it by their permutations. Both models use two values instead, ``Other`` and
``Marked``. A push may mark its entry while no copy of ``Marked`` is left anywhere in the state (stacks,
macro rows, pipeline, pending table, write buffer, banks, queues and node cache). The block never looks
at the id, so any mix-up of two entries shows up in the run in which one of them is marked. Freed slots
and popped stack rows are set undefined, so a read of a stale slot or row is reported as a read of an
undefined value.

Message model
-------------

The traversal unit pushes, and pops a ray only after it has seen the previous line of that ray and only
a non-empty stack. Pushes, pops and replay tokens travel to the slice in one ordered channel, since they
keep their acceptance order. The slice looks up a pop, delivers it or makes it pending, issues demand
and prefetch requests with both takeover rules, and raises the replay request, on which the top inserts
a token into the pop channel while no token is in flight. Requests of a tag are in flight until the node
cache returns them, in any order and after any delay. A credit limit write (1 or 2) may happen at any
time, so the case of a ray with more lines than its lowered limit is covered.

A message that the receiver does not expect stops the check: a push to a full stack, a pop of an empty
stack or of a ray with a pending pop, a return to a slot that is not waiting, a replay token that finds
no ready pending pop and a line for a ray without an outstanding pop.

This model leaves out the write buffer (a return is written to its bank at once), the scan lanes and
their timing, the early-pop rule, the scan distance (it is 2, which admits every prefetch that a
distance of 1 admits, because a prefetch is never forced in this model) and the slice enable, for the
same reason.

Pipeline model
--------------

Each rule firing is one clock cycle. Its parameters are the cycle's inputs: a push and its ray (and
whether the entry is marked), a pop and its ray, and a return of any tag that the node cache has taken.
The model holds the pop and push ingress stages ahead of the lookup, the ray's depth, the stack macro
rows with the push write register and its read bypass, the line records (requested, arrived and held,
with the popped bit), the pending table with its replay pointer, the return input register, the
two-entry write buffer with its entries being delivered, the first-free-slot register of each bank, the
eligibility flops and candidate register of each lane, the round-robin pointer, a one-entry demand queue
and a two-entry prefetch queue at the top, and the top's replay token logic with its hold-off counter.

A token whose line must be read from a bank that a full write buffer writes by force does nothing, and
the pointer stays where it was, so the next token again takes the next ready entry after the one
replayed last. A lane's candidate is dropped in any cycle in which its ray has neither a free credit
nor a held line below it, whether or not a demand issues in that cycle and whether or not the prefetch
queue has a credit.

The line to the traversal unit is modelled as a counter per ray that starts at the lookup. The line is
on ``tu_line_*`` when the counter reads ``LINE_AT``, and the ray's outstanding bit is cleared when it
reads ``CLEAR_AT = LINE_AT + INGRESS``, where ``INGRESS`` is the number of cycles from the accepting edge
to the lookup. The traversal unit classifies every pop when it is accepted, as the interface
specification defines it (early if the previous line of the ray was not seen in an earlier cycle), and
the slice's decision at the lookup must agree. With the RTL's figures (``INGRESS`` 3, ``LINE_AT`` 4)
this is the rule that clears the bit at the sixth edge after the slice output register is loaded.

Sizes: two rays, two-entry stacks, two slots a bank, ``LANES`` = 2 (one ray per lane), credit limit 1
and 2 (two start states), scan distance 2, demand queue of one entry, prefetch queue of two.

The full configuration did not finish in five minutes (runs were stopped at 12 to 20 million states
with millions more queued), so the model was cut as follows. What each cut leaves out is given with it.

* The fixed delay stages are shortened: one ingress stage instead of east ingress, dispatch and slice
  input register (``INGRESS`` = 1), and the line reaches the traversal unit 2 cycles after the lookup
  instead of 4. The stages only delay a pop or a line by a fixed amount, so the slice's own timing
  (lookup, write buffer, lanes, issue and slot registers) is unchanged, but a hazard that needs the
  full length of these stages is not covered.
* Ray 0 is background traffic. It holds at most one entry, is not scanned (its lines come from demand
  requests only), is never popped early and carries no marked entry. Ray 1 does all of these. Cross-ray
  effects (write buffer, issue priority, demand queue, replay order) stay, but the prefetch and takeover
  rules are checked on one ray at a time.
* A push and a pop in one cycle are of the same ray.
* The pending table has one entry for each ray, which every pending pop of the ray takes. The slice
  allocates the lowest free entry, so the entry of a pop depends on which entries were free at its
  lookup. Of two ready pops the slice can then replay first the one of the ray it replayed last, which
  the model never does. With the allocation modelled the search reached about 3.4 million states and
  the liveness proof did not finish in five minutes. The message model has the same table.
* The node cache takes the head of the top's queues in every cycle and returns it after any delay, in
  any order. The queues still fill, because a request enters them at the end of its issue cycle and
  leaves a cycle later. A cover property shows that a full demand queue holding back the demand of a
  pending pop while the lane has a candidate of that ray is reached.
* The traversal unit makes no push to a full stack and no pop of an empty stack. These are decided by
  a depth compare at the lookup.
* The arbiter's rule that grants a waiting prefetch after four demand grants, and the rotation among
  slices, are left out. With one slice and liveness written as "a drained state can always be reached"
  neither changes a result.
* The spine register between slice and queues, the two-entry output buffer and the return pipeline at
  the west edge are left out. This only shortens the round trip, so it admits more orderings than the
  RTL.
* The pending-table credit to the top is left out, since two rays never have more than two pending pops.
* Scan distance 1, a credit limit written while traffic runs and a cleared slice enable are left out.
  The message model covers the credit limit write.
* The model takes a delivered line's value at the lookup. That the buffer entry still holds it in the
  read stage, because no return is loaded into an entry being taken, is left to the RTL's assertions
  and simulation.
* The issue stage is simpler than the slice's in three points. A demand goes to the lowest ray with a
  pending pop that needs one, where the slice takes pending entries in turn. A lane's candidate whose
  ray was pushed or popped is dropped only in a cycle in which no demand issues, where the slice drops
  the offer at once. A candidate is judged against the ray's records of the current cycle, where the
  slice's offer waits a cycle after any change to its ray.
* With one ray a bank, the bank read that keeps an entry waiting is made by the ray that owns the
  line, whose next pop is then early. So no pop or token meets a full buffer whose oldest entry holds
  its line, and the rule that such an entry is not read from is not exercised by the model. Removing
  the rule leaves the state count unchanged.

Decisions
---------

The plan and the micro-architecture leave the following open. The models implement them as stated, and
the RTL must do the same.

* A candidate is dropped at issue if its ray had a push or pop lookup in the cycle its eligibility was
  computed, in the cycle of the row read or in any cycle up to and including the issue cycle. A dirty
  bit per lane is set by each such lookup, also in cycles in which a demand holds the issue stage.
* A demand that cannot issue (no demand queue credit, or no free credit and no held line) does not
  block a prefetch in that cycle.
* A return counts as arrived from the cycle it sits in the return input register, so a pop looked up in
  that cycle is delivered from the register.
* Every line read (pop or replay) first looks for the slot in the return input register and in the
  write buffer entries that wait for their banks, and reads the bank only when no copy is there. Only a
  bank read blocks the buffer's write.
* An entry that a read takes its line from stays in the buffer for one more cycle, marked as being
  delivered, and then leaves. A line taken from the return input register enters the buffer marked in
  the same way. A marked entry is never written, so a freed record leaves no stale write behind. An
  invariant checks that the return input register and the buffer never hold one slot twice.
* The write buffer writes in order, one entry a cycle, passing over marked entries. It is full when
  both entries wait for their banks. When it is full and a return is in the input register, the oldest
  entry is written whatever reads its bank and is not read from, and a delivery that needed that bank
  or that entry becomes a ready pending pop.
* A record taken over keeps its slot and its line is dropped at once.
* The first free slot of a bank is computed from the free vector at the start of the cycle, less the
  slot allocated in it, so a slot freed in cycle j is offered from cycle j + 2. A ray with a free credit
  and no offered slot waits.
* After deciding on a replay token in cycle j, the top ignores the replay request in cycles j + 1 to
  j + H. The model reports a token that finds no ready pending pop as an error. With the top sampling
  the slice's replay request flop directly, H = ``INGRESS`` + 1 passes and H = ``INGRESS`` fails, so
  with the RTL's three stages ahead of the lookup H is 4, and one more for each register added on the
  replay request path.
* A pop looked up while the ray's outstanding bit is set is an early pop, the bit being the OR of a
  pending-table entry of the ray and the delivery counter above.
* A replay finds its line record through the record number kept in the pending table, and a pop or a
  lane matches only records that are not popped. In the message model the popped bit on the pop and
  lane side only lets the new entry at a reused depth be prefetched: with it removed the model still
  passes, because the early-pop rule keeps the next pop of the ray away until the pending one is
  delivered. The replay side is where a missing popped bit breaks data (see the near-misses).

Results
-------

``model/run.sh`` was run with 4 threads on the build machine while a sign-off run used ten of its
cores. The pipeline model spends most of its time in rumur's liveness proof, which runs after the state
search on one thread, and its 279 s leave little of the five-minute limit on a loaded machine. The cover
property was hit 4,012 times.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``npf_messages.m``
     - 2,107,984
     - 9,857,692
     - 58 s
     - no error
   * - ``npf_pipeline.m``
     - 2,037,598
     - 10,030,953
     - 279 s
     - no error

Before the cuts above, the pipeline model was stopped at the five-minute limit with 12 to 20 million
states explored and several million queued, in four successive configurations.

Counterexamples
---------------

The pipeline model found two counterexamples against earlier versions of the issue rules. Both are
written as directed tests in ``tests/cases``.

``model_scan_candidate_stale_row.txt``
   With the rule as first written (a candidate is dropped if its ray was pushed or popped after the row
   read), a pop looked up in the cycle in which the ray's eligibility was computed went unnoticed. The
   lane read the popped entry's row one cycle later and its prefetch created an unpopped line record
   above the stack top, so the next entry pushed at that depth would have been delivered with the old
   line. Fixed by counting the eligibility cycle and the read cycle as well.

``model_scan_candidate_demand_busy.txt``
   The issue stage looked for pushes and pops of the candidate's ray only in cycles in which the
   candidate competed for issue. In a cycle in which a demand request took the issue stage, a pop of
   that ray was missed, with the same result as above. Fixed by a dirty bit per lane that every push or
   pop lookup of the ray sets.

Two further failures were errors of the model itself (a lane read of a popped row, which the model
keeps undefined, and an out-of-range index) and were corrected in the model.

Near-misses
-----------

With the final rules no property fails. Scratch copies with one rule broken show what the checks catch.
Each is written as a directed test in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Model
     - Caught after
     - Failure
     - Test
   * - Replay finds its record by stack index instead of the kept record number (popped bit ignored)
     - message
     - 132,444 states, 1 s
     - line data is not the entry's node
     - ``model_popped_bit_replay.txt``
   * - Prefetch takeover of the deepest unpopped line in any state, not only held
     - message
     - 293 states, under 1 s
     - request with a tag still outstanding
     - ``model_takeover_requested_line.txt``
   * - No forwarding from the return input register and write buffer
     - pipeline
     - 22,046 states, under 1 s
     - read of a slot that holds no line
     - ``model_return_register_forwarding.txt``
   * - Replay hold-off H = ``INGRESS`` instead of ``INGRESS`` + 1
     - pipeline
     - 59,543 states, 1 s
     - replay token found no ready pending pop
     - ``model_replay_holdoff.txt``
   * - Replay pointer never moved, which gives the lowest ready pending pop
     - message
     - 310,427 states, 3 s
     - ready pending pop passed over too often
     - replay under load in ``+test=workload``

Forwarding limited to records in state arrived (a held record always read from the bank) was also run,
with a rule under which a delivered line stayed in the buffer until it was written. It found no error in
the 200 seconds it was given, which did not complete the search. With the present rule a delivered
entry is never written, so no stale write can mark a younger record of the same slot held. The RTL
forwards on every read as decided above.

Two broken rules are not caught. With the replay pointer never moved, the pipeline model passes, since it
has no check of the replay order. With a blocked candidate never dropped it passes as well, with
2,233,506 states in 218 s: the lane has only ray 1, whose own pops free its credits again, so no other
ray waits behind the candidate. The testbench's workload run covers both in the RTL (the credit limit
cases and replay under load).
