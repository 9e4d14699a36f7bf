Slice micro-architecture
========================

The slice partition ``npf_slice`` keeps the stacks, line records and lines of 64 rays. It looks up every push, pop and
replay token in one cycle against per-ray state held in flip-flops, reads the popped entry and its line from the
macros in the next cycle, and registers the result at its line outputs. Scan lanes read entries below each ray's top
and offer them to an issue stage, which sends at most one node request a cycle. Returns are written into four line
banks through a two-entry write buffer. The ports, the timing at the ports and the top's side of the protocol are in
the Brownsea-NPF interface specification and the top-level section of this manual. ``LANES`` is 4 in the RTL.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``npf_slice``
     - Reset synchronizer, input registers, slice clock gate, status pulses, wiring of the units.
   * - ``npf_slice_rays``
     - Ray table: depth, outstanding pop and four line records of each ray, the prefetch view formed from them, the
       record of each ray's top entry, the search for the owner of a return.
   * - ``npf_slice_lookup``
     - Pop, push and replay decisions of the lookup cycle (combinational).
   * - ``npf_slice_stack``
     - Stack macros ``u_stack_0`` to ``u_stack_3``, push write register and its read bypass.
   * - ``npf_slice_lines``
     - Return input register, write buffer, line banks ``u_bank_0`` to ``u_bank_3``.
   * - ``npf_slice_pending``
     - Pending table of 8 entries and the replay request.
   * - ``npf_slice_lane``
     - One scan lane, ``LANES`` instances.
   * - ``npf_slice_issue``
     - Demand selection, prefetch arbitration, queue credits, request output register.
   * - ``npf_slice_slots``
     - Free vector and first-free register of each bank.
   * - ``npf_slice_deliver``
     - Read stage, slice output register, outstanding-pop timer.

Ray ``r`` uses stack macro ``r[1:0]``, row ``{r[5:2], index}`` with index 0 at the bottom, and line bank ``r[1:0]``.
Macro ``m`` is scanned by lane ``m mod LANES``.

Ray table
---------

Each ray holds its depth (0 to 8), an outstanding-pop bit and four line records. A record holds a state, the stack
index of its entry, its slot in the ray's bank and a popped bit.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Meaning
   * - free
     - 0
     - No line. The record uses no credit.
   * - requested
     - 1
     - Request sent, line not yet returned.
   * - arrived
     - 2
     - Line in the return input register or the write buffer. An arrived line is always in a write buffer entry
       that waits for its bank after the cycle of its return.
   * - held
     - 3
     - Line written into the bank.

A pop or a lane matches only records that are not popped, and a replay only the popped record. A record that is not
popped always refers to an entry below the top (index less than depth), because a pop consumes or marks the record of
its entry. At most one record of a ray is popped, since at most one pop of a ray is waiting. The credits in use are the
records that are not free, demand records included.

All of a ray's flip-flops sit behind its own clock gate. Each ray forms its prefetch view from its records, depth
and the settings in the same cycle:

- the topmost index ``i`` with ``depth - D <= i <= depth - 1`` that has no record (the candidate),
- whether the credits in use are below the credit limit ``C``, and the first free record,
- the deepest held record that is not popped, its index and slot, and whether it lies below the candidate,
- eligibility: slice enabled, a candidate exists, and either a credit is free or a held line lies below the candidate.

Only eligibility is registered, behind the ray's clock gate, so it is one cycle behind the records. The lanes and the
issue stage register the view of the ray they work on and use it a cycle later. A per-ray ``touched`` bit, set in
the cycle after any change of the ray, marks both as stale, and lanes and the issue stage skip a touched ray for that
cycle. In the cycle of a setting change, the lanes and the issue stage treat every ray as touched. A view that was
registered in an untouched cycle and is used in an untouched cycle therefore equals the view of the ray's current
records.

The settings are captured from the ports and applied one cycle later, together with a registered flag that marks the
change. The flag reaches every ray, lane and the issue stage, so it is not left to a compare late in the cycle.

Each ray also finds, from its own registers, the record of its top entry (index ``depth - 1``, not popped) and whether
that record's line is in the return input register or a write buffer entry. The pop lookup selects this result
rather than the raw records. A ray updates its depth and records from its own search and the one-hot lookup ray, so
the select of 64 rays feeds only the macros, the line store and the pending table.

Pop and push
------------

Cycle ``k`` is the cycle in which the top took the pop. The slice sees it on its inputs in ``k+2``.

.. list-table:: Pop that finds its line
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Slice
   * - k+2
     - ``pop_valid`` and ``pop_ray`` at the inputs. The ray is registered in binary and one-hot.
   * - k+3
     - Lookup. The one-hot ray selects depth, outstanding bit and the ray's record of its top entry. Errors are
       decided, early pop first. Stack row ``{ray[5:2], depth-1}`` and the bank slot are driven to the
       macros. Depth, records, pending table and free list are updated at the end of the cycle.
   * - k+4
     - Read stage. The entry comes from the stack macro, or from the bypass register when the row was in the push write
       register. The line comes from the bank, or from the write buffer entry being delivered. The output register
       loads.
   * - k+5
     - ``line_valid``, ``line_ray``, ``line_entry`` and ``line_data`` from the output register.

The lookup outcome depends on the state of the matching record.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Record
     - Outcome
   * - held, bank free
     - Bank read, delivery in k+5, record and slot freed.
   * - held, bank forced by a full write buffer
     - Record marked popped, pending entry ready, replay later.
   * - arrived
     - Delivery in k+5 from its write buffer entry, which is marked as being delivered. Record and slot freed.
   * - arrived, in the entry that a full buffer writes out
     - Record marked popped, pending entry ready, replay later.
   * - requested, its return in the return input register
     - The return enters the write buffer at the end of the lookup, marked as being delivered. Delivery in k+5 from
       that entry, record and slot freed.
   * - requested
     - Record marked popped, pending entry waiting.
   * - none
     - Pending entry needing a demand.

A freed slot goes back to the bank's free list one cycle after the lookup. ``pend_credit`` pulses in k+4 for a pop
that leaves no pending entry (delivered or dropped as an error) and for every replay delivery. Each protocol error
pulses its output (``err_push_full``, ``err_pop_empty`` or ``err_pop_early``) for one cycle in k+4.

A push is looked up in the same cycle as a pop. Its depth is taken after a same-cycle pop of the ray, so the pushed
entry takes the row that the pop read. The push write register is loaded at the end of the lookup and writes the macro
in the next cycle. A pop lookup in that cycle whose row is in the register does not read the macro, and the register
is copied into the bypass register instead. Lanes never need the bypass, because a lane skips a ray in the cycle after
its push. No macro row is read and written in one cycle.

Returns
-------

A return is registered in the return input register in cycle ``R``. Its tag names the bank and slot, and the owner is
the record of a ray of that bank in state requested with that slot. The search compares all records in parallel,
against copies of the tag held for it alone (the bank one-hot and the slot once for each bank), because every record
loads them. A return that has no owner is dropped and counted by ``rsp_dropped`` in ``R+1``.

Each bank is read or written once a cycle, in this order of priority.

#. A pop or token that targets the bank, unless the bank is forced. The bank is read even when the lookup then finds
   no held line there.
#. The older write buffer entry for the bank.
#. The younger write buffer entry for the bank.
#. The return input register, when no buffer entry is for the bank and the return has an owner.

A return written directly in ``R`` makes its record held. Otherwise it enters the write buffer at the end of ``R`` and
its record becomes arrived. Both entries can be written in one cycle when they are for different banks.

A pop or token that takes its line from an entry leaves the entry valid for one more cycle, marked as being delivered,
and the read stage loads the output register from it. A return that a pop takes from the input register enters the
buffer at the end of the lookup in the same way. An entry being delivered is never written, blocks no bank and is
dropped at the end of the read stage, where a return may take its place. The buffer is full when both entries wait
for their banks. A full buffer with a return in the input register writes its older entry whatever the lookup targets.
That entry is not delivered from, so a held line that a pop or token wants from its bank, or an arrived line in the
entry itself, becomes a ready pending entry. The return then takes the older entry's place.

No two buffer entries hold the same slot. The slot of an entry being delivered is freed at its lookup and cannot be
allocated, requested and returned before the entry leaves.

Select, address and clock enable of a bank depend only on registers. For a return, a bank is enabled while one of its
rays has a line requested, which a per-bank flag holds from the records of the cycle before; a return comes back
several cycles after its request, so the flag is never late. Only the write enable waits for the owner search, and
only for the search over that bank's rays, so a dropped return leaves its bank with a read, and one while no ray of the
bank waits for a line leaves it off. The owner's record takes the written or arrived state without waiting for the
search.

Pending table and replay
------------------------

The pending table has 8 entries, which is the top's count of free entries. An entry holds the ray, the record number,
the slot, the popped entry and a state (needs demand, waiting, ready). It is allocated at the lookup, and its popped
entry is loaded from the read stage one cycle later. The lowest free entry takes the ray, record and slot of every pop,
so only its state waits for the lookup's outcome. A waiting entry becomes ready when the return input register holds
its bank and slot. A demand entry becomes waiting when its demand issues.

``replay_request`` is a register loaded with the OR of the next state's ready bits, so it falls at the end of the
lookup that delivers the last ready entry. It is formed from the current ready bits, the arrivals, a replay that frees
the only ready entry and a pop that allocates a ready entry, because no other event makes an entry ready or not
ready.

A replay token takes the next ready entry after the one replayed last, in rotation over the eight entries, so at most
seven other entries are replayed ahead of a ready one. A 3-bit pointer holds the entry replayed last and starts at entry
7, so the first token after reset takes the lowest ready entry. The line is taken from the write buffer when an entry
that waits for its bank holds the entry's slot, other than the older entry of a full buffer, and read from the bank
otherwise. A token that must read a forced bank does nothing and leaves the pointer where it was, so the next token
takes the next ready entry after the one replayed last, which can be another entry that became ready in the meantime.
The delivery runs on the pop schedule with the kept entry.

Scan lanes
----------

A lane serves one macro at four lanes and two macros at two lanes. Its rays are ordered with the macros interleaved,
so a lane with two busy macros alternates between them.

.. list-table:: Prefetch
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Lane and issue stage
   * - P
     - Round-robin pick among the lane's rays that are eligible, not touched and not already picked or offered.
   * - P+1
     - Read of row ``{ray[5:2], candidate}`` if the pick is still eligible and untouched, no pop targets the macro, and
       the offer register is free or leaving. The candidate and its view come from the ray's current records and are
       registered.
   * - P+2
     - Offer to the issue stage. The address comes from the macro output and is kept in the offer register if the
       offer waits.
   * - P+3
     - ``req_*`` from the request output register.

An offer is dropped when its ray has a push or pop lookup in the read cycle or any later cycle up to issue, whatever the
issue stage does in that cycle. It waits while its ray is touched. It is also dropped when its view, registered in an
untouched cycle, shows neither a free credit nor a held line below its candidate, since it could issue only after a
change of its ray or of the settings. The lane then reads its other rays, and the ray is picked again once it is
eligible. A cleared slice enable drops offers and stops the lane. The lane's clock gate is enabled from a register that
is set while the lane has an eligible ray, a pick or an offer.

Issue and slot allocation
-------------------------

A demand goes through three cycles. A needs-demand pending entry is chosen round-robin (cycle D), its ray's view and the
held record's slot are registered, with the ray decoded in three parts of two bits (D+1), and the demand issues in D+2
when the view is fresh, a demand-queue credit is free and either a credit and a free slot or a held line are
available. Otherwise the entry is chosen again later. A demand of a ray without a free credit takes over the ray's
deepest held line that is not popped. Its slot is reused, and the record becomes requested and popped.

A prefetch issues only when no demand issues, from the lanes in round-robin order, with a prefetch-queue credit. With a
free credit it takes a new record and slot. Otherwise it takes over the deepest held line below its candidate. The
queue credit counters start at 2 and 4 and are raised by ``demand_credit`` and ``prefetch_credit``.

The demand and each lane present their record, slot and stack index to the ray table before the grant, and each bank's
first free slot is taken by a strobe of its own. The grant only enables these, so it stays off the data of the 256
records.

Each bank keeps a 64-bit free vector and a first-free register with a valid bit. The register is computed in every
cycle in which the bank can allocate, from the free vector without the register's own slot when the bank allocates,
and from the whole vector otherwise. A slot returned by a delivery is added one cycle after the lookup, and the
register is computed again in the next cycle. The issue cycle therefore needs only the register, its valid bit and the
credit bit of the view. The first free slot, like the round-robin picks, is found by a tree of pairs.

Outstanding pop
---------------

The outstanding bit of a ray is set by a pop lookup that is not an error and cleared at the sixth edge after the output
register loads the ray's line. A five-stage shift register after the output register carries the ray to the clear. A
pop looked up while the bit is set is an early pop. The timing matches the interface's rule because the line reaches
``tu_line_*`` two cycles after the output register, and a pop is looked up three cycles after the cycle in which it was
taken.

Clock gating
------------

The slice clock runs in a cycle when its enable register was set in the cycle before. The register is set by reset,
by ``wake`` registered (a push, pop, token or return on the inputs in the next cycle), by a queue credit pulse, and by
any of the following being held: an input register valid, a ray with entries, a pending entry, a write buffer entry, a
push write, a valid in the read stage, output register, timer, lanes or issue stage, or a slot being returned.
``resident`` is the same condition, registered.

Every gate enable comes from registers or from signals known early in the cycle, such as the one-hot lookup ray or the
presence of an offer. Each is a superset of the events that change the flops behind the gate. The late decisions of
the lookup and the issue stage feed only the flops' data inputs.

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Gate
     - Count
     - Enable
   * - slice
     - 1
     - slice enable register
   * - ray
     - 64
     - a lookup, token, offer, demand, return or write buffer entry of the ray, its outstanding clear, the ``touched``
       bit, a settings change
   * - pending entry, popped entry
     - 8 + 8
     - allocation probe, demand probe, arrival, token, load
   * - write buffer entries
     - 2
     - return input register valid and the entry being the target
   * - bank free vector
     - 4
     - an offer or demand for the bank, a returned slot, the refresh after it
   * - lane, offer address
     - 2 per lane
     - lane enable register, fresh offer
   * - issue view, request register
     - 2
     - chosen demand, any offer or demand
   * - output register
     - 1
     - read stage valid or output valid
   * - input payload, return payload, push write, bypass
     - 4
     - port valids, push lookup, pop meeting a write in its macro
   * - macro clocks
     - 12
     - each bank's access, each stack macro's read and write

Only the reset synchronizer, the input valid registers, the setting registers, the return valid and the slice enable
run on the free clock, 27 flip-flops in all, so 99.6% of the flip-flops are behind clock gates. No SRAM enable or clock
edge occurs while the slice enable is low, and the slice enable is low whenever no ray is resident and nothing is in
flight.

Resets
------

``rst_n`` passes through the slice's own ``npf_reset_sync``. Control flip-flops have a synchronous reset, and every gate
enable is high while reset is asserted. ``line_valid`` and ``req_valid`` have the asynchronous clear. Data registers have
no reset. The output data registers load zeros whenever the read stage is empty, in reset too.

Rules decided in the slice
--------------------------

- A pop or a token targets its bank for the whole lookup cycle, so a buffer entry for that bank waits even when the
  lookup does not read.
- The write buffer forces its older entry out whenever both entries are valid and a return is in the input register,
  also when that return will be dropped.
- A line that a delivery takes from the return path is never written. Its write buffer entry stays for the read stage
  only.
- The older entry of a full write buffer with a return behind it is never delivered from, also when that return will
  be dropped.
- A popped record is found by its popped bit alone, and its stack index is not used. A demand record is written with
  index 0.
- A prefetch is also allowed to take over a held line when the credits in use exceed a lowered limit. The number of
  lines then does not grow.
- A candidate, a demand and a view wait one cycle after any change of their ray.
- A setting change takes effect two cycles after the ports show it. Requests that the slice issued before then still
  leave through the top, also prefetches of a slice whose enable was cleared. An entry that a lane read before the
  change can still be requested after it, also beyond a lowered scan distance, unless a cleared enable drops its offer
  or its ray is left with neither a free credit nor a held line to give way.
- After a slot returns to a bank, that bank's first-free register is computed again in the next cycle.

Assertions
----------

The RTL asserts its own invariants: a record that is not popped lies below the top, at most one popped record a ray, at
most one owner for a return, one owner for a slot and no owned slot on the free list, no stack row read and written in
one cycle, one reader a stack macro, no bank read and written in one cycle, no write buffer overflow and no two buffer
entries with one slot, no delivery from an entry written out by force, a free slot at every allocation, at most one
pending pop a ray, no pending table overflow, queue credits within their bounds, at most one grant, and every gate
enable covering the changes behind it.

Flip-flops
----------

.. list-table:: Flip-flops at ``LANES = 4``
   :header-rows: 1

   * - Unit
     - Flip-flops
   * - ray table (64 x 55)
     - 3,520
   * - line store (return input register 549, write buffer 1,061)
     - 1,610
   * - pending table
     - 644
   * - delivery (read stage 21, output register 583, timer 35)
     - 639
   * - scan lanes (4 x 81)
     - 324
   * - slots
     - 297
   * - issue
     - 157
   * - stack (push write register 74, bypass 64)
     - 138
   * - input registers and slice control
     - 236
   * - total
     - 7,565

At ``LANES = 2`` the total is 7,408. A lane costs little because each ray forms its own prefetch view. The slice's
eight scan chains hold at most 1,000 flip-flops each, and the total is kept below 7,900 to leave a margin.

Size and timing estimate
------------------------

Synthesis of the slice alone at SS with the RVT, LVT and SLVT libraries gives 54,300 cells at ``LANES = 4`` and
54,200 at ``LANES = 2``, the macros included. The synthesis tool's layout estimate meets 833 ps with 17 ps to spare at
four lanes and 1 ps at two. Its latest paths run from ``rst_n`` through the reset synchronizer's bypass cell into the
clock gate enables. That path is cut by ``test_mode`` in functional mode, which the estimate does not follow. The
latest register path has 27 ps at four lanes and 16 ps at two. Both run from a pop or push lookup through the lane's
read, which waits for the grant, into a lane's registered view. At four lanes the stack row of a lane's read, which
comes from the ray's candidate without a register, has 33 ps.

The slack that synthesis reports before any repair (ideal clocks, wires by fan-out alone) is not a useful guide at
this size. Its worst paths run through nets of 25 to 50 loads that synthesis leaves to the placement's buffering, and
rewrites of the slice that do not change its function moved it between -74 ps and -400 ps.

Placement has not been repeated since the prefetch view and the forward register were taken out of flip-flops. Before
that, after placement with scan flip-flops, clock gates, ideal clocks and the placement's setup repair, the worst setup
slack at SS was +22 ps, with no failing endpoint. The SRAM timing is typical only, so these figures are estimates.
