Brownsea-NPF top level
======================

The top level ``npf`` joins the six slice partitions to the ports. It holds the return pipeline from the node cache, the
request queues and arbiter in front of the node cache, the east ingress with its replay tokens, the dispatch and
delivery stages along the spine, the register port and the configuration registers. It keeps no ray state of its own.
Every port except ``nc_req_ready`` is registered next to its pin, with at most a slice decode in front of the register,
and every long crossing of the spine has one register stage. A path that crosses the spine carries no more logic than
an OR of flip-flops or of slice outputs, so that a wire across the whole die has most of a cycle to itself.

Cycle numbers follow the convention of the Brownsea-NPF interface specification: a transfer in cycle k is taken at the
edge that ends cycle k, and a register loaded in cycle k holds its new value in cycle k+1.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 10 10

   * - Module
     - Place
     - Function
     - Flip-flops
     - Gated
   * - ``npf_reset_control``
     - spine
     - ``rst_n`` synchronizer, registered reset copies and start-up counts
     - 20
     - 0
   * - ``npf_return_path``
     - west, middle, east
     - slice decode and return pin register, a spine stage for each column, drop of slice numbers 6 and 7
     - 2,097
     - 2,080
   * - ``npf_request_queue`` (6)
     - spine, west
     - spine stage from the slice, two-entry demand and four-entry prefetch queue, credit pulses
     - 2,448
     - 2,358
   * - ``npf_request_arbiter``
     - west
     - one grant a cycle over the twelve queue heads
     - 9
     - 0
   * - ``npf_request_buffer``
     - west
     - two-entry output buffer driving ``nc_req_*``
     - 121
     - 118
   * - ``npf_east_ingress``
     - east
     - slice decode and push and pop pin registers, replay tokens, pending-entry counters, port readies
     - 162
     - 76
   * - ``npf_dispatch``
     - middle
     - dispatch register, wake
     - 94
     - 76
   * - ``npf_delivery``
     - middle, east
     - delivery merge register and east output register
     - 1,172
     - 1,170
   * - ``npf_config``
     - spine
     - configuration and status registers
     - 42
     - 32
   * - ``npf_reg_access``
     - north
     - ``clk`` side of the register handshake
     - 42
     - 32
   * - ``npf_reg_front``
     - north
     - ``reg_clk`` side of the register handshake
     - 84
     - 73
   * - ``npf_reset_sync``
     - north
     - ``reg_rst_n`` synchronizer
     - 2
     - 0

The top has 6,293 flip-flops, of which 6,015 (95.6%) are behind clock gates. Synthesis removes the upper 16 bits of
the two read data registers, which are constant. ``npf_request_fifo`` is the queue used twice by each request queue,
and ``npf_round_robin`` the rotating priority used by the arbiter and by the replay tokens.

Pops, pushes and line delivery
------------------------------

Pushes and pops share the registers of the pop path up to the slice, so a push and a pop reach the slice in the order
in which they were taken. Every slice sees the same latency. The dispatch register is one stage for all six slices,
placed in the middle of the spine, and the 512-bit line path has no padding.

.. list-table:: Pop taken in cycle k, line held in the slice
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Register
     - Notes
   * - k
     - pins
     - ``tu_pop_valid`` and ``tu_pop_ready`` high, slice decoded from ``ray[8:6]`` in front of the ingress register
   * - k+1
     - east ingress register
     - Holds the one-hot slice select and the slice's wake. The slice's ``wake`` is high, and its pending-entry counter
       is charged at the end of the cycle.
   * - k+2
     - dispatch register
     - Drives the slice's ``pop_valid`` and ``pop_ray``.
   * - k+3
     - slice input register
     - Lookup in the slice.
   * - k+4
     - (slice)
     - Macro read data, slice output register loaded at the end of the cycle.
   * - k+5
     - slice output register
     - ``line_*`` of the slice, zero when not valid.
   * - k+6
     - delivery merge register
     - OR of the six slices' outputs, slice number from the valid bits.
   * - k+7
     - east output register
     - ``tu_line_*``. ``tu_line_valid`` rises 6 edges after the edge that took the pop.

Ray numbers 384 to 511 decode to no slice and are lost. The delivery merge has no arbitration. Because one pop or token
is taken a cycle and every slice has the same latency, at most one slice is valid in a cycle, and an assertion in
``npf_delivery`` checks it.

The merge register stays clocked for one cycle after its last valid line and while its reset copy is asserted, and then
loads the zeros that the slices drive. The east output register stays clocked for one cycle after its last valid line
and while the output of the ``rst_n`` synchronizer is low, and the first edge of a reset clears it. The line outputs are
therefore zero whenever ``tu_line_valid`` is low, except from the assertion of ``rst_n`` to the next rising edge of
``clk``, when they may still hold the last line. This relies on every slice driving zeros on ``line_*`` while its
``line_valid`` is low, in reset too.

Replay tokens
~~~~~~~~~~~~~

The east ingress samples each slice's ``replay_request`` in a register. In a cycle T-1 in which a sampled request is up
and not held off, a slice is chosen round-robin, and the token register and ``tu_pop_ready`` are loaded so that
``tu_pop_ready`` is low in cycle T. The token enters the ingress register at the end of cycle T, in place of the pop
that could not be taken, and follows the schedule of a pop taken in cycle T. Tokens take precedence over pops and are
sent whatever the pending-entry counters show, because a token frees an entry.

After a token is chosen for a slice in cycle T-1, that slice's request is ignored in cycles T to T+5
(``REPLAY_HOLDOFF`` = 6). The token is looked up in cycle T+3, and the next decision that can see the slice again is in
cycle T+6, using the sample taken at the end of T+5. The slice must therefore reflect a token's lookup in
``replay_request`` no later than the edge ending the cycle after the lookup. Otherwise a second token finds no ready
entry, which is harmless but costs a pop cycle.

Pending-entry flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress keeps a counter of free pending-table entries for each slice, 8 at reset. It is lowered at the end of cycle
k+1 for every pop dispatched to the slice and raised one cycle after each ``pend_credit`` pulse is sampled. In cycle c
the ready for cycle c+1 is computed from the counter value after cycle c's changes. Two pops are not yet counted then,
the one that may be taken in cycle c (when ``tu_pop_ready`` is high) and the one that may be taken in cycle c+1, whose
slice is not yet known. ``tu_pop_ready`` is therefore loaded high only when every slice's next counter value is at least
1 + ``tu_pop_ready``, no token is chosen and the ports are open. The counter is compared with the number it must reach,
1 + ``tu_pop_ready`` + the dispatched pop - the sampled pulse, instead of being summed first. A pop that finds its line
returns its entry at the slice lookup (cycle k+3), the pulse is sampled in k+4 and the counter is raised at the end of
k+5, so each such pop holds an entry for four cycles. With one pop a cycle to a single slice the counter settles at 4,
and the port is never held off by pops that find their lines.

``tu_push_ready`` is high in every cycle in which the ports are open.

Returns
-------

.. list-table:: Return taken in cycle j
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Register
     - Notes
   * - j
     - pins
     - ``nc_rsp_valid`` high while the ports are open, slice decoded from ``tag[10:8]`` in front of the pin register
   * - j+1
     - return pin register (west edge)
     - Holds the one-hot slice select, which is the ``wake`` of that slice, the column select and the drop of slices
       6 and 7.
   * - j+2
     - column stage (spine next to the slice's column)
     - Drives ``rsp_valid`` of that slice and the ``rsp_tag`` and ``rsp_data`` shared by the column's two slices. A
       return to slice 6 or 7 is counted in ``DROPPED_RETURNS`` instead.
   * - j+3
     - slice input register
     - Return taken by the slice.

The spine stage is built three times, once for each column (``u_slice_0`` and ``u_slice_1`` west, 2 and 3 middle, 4 and
5 east), and each copy sits in the spine next to its column. Its tag and data registers load only for a return to one of
its two slices, under a clock gate enabled by the column select of the pin register. The wire from the pin register at
the west edge to a copy crosses up to the whole die with no logic on it, and the copy's wires to its slices are short. A
single stage for all six slices would leave one of its two hops across most of the die, ending at a slice input, and
that hop does not fit in the cycle at the slow corner. The two copies beyond the first add 1,040 flip-flops, all of them
gated.

The ``wake`` of a slice is the OR of two flip-flops, the slice's select in the return pin register at the west end
and its wake register in the east ingress, which holds the OR of the push, pop and token decodes. Either half can cross
the whole width of the die to the slice's wake pin in one cycle, about 740 um and 300 ps at the slow corner, so the OR
in the dispatch unit is the only gate on the way. These are the longest wires of the top that carry logic.

Node requests
-------------

.. list-table:: Request issued by a slice in cycle i
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Register
     - Notes
   * - i
     - slice output register
     - ``req_valid``, ``req_demand``, ``req_addr``, ``req_tag``
   * - i+1
     - spine request stage
     - One for each slice, written into its demand or prefetch queue at the end of the cycle.
   * - i+2
     - queue head register
     - Earliest grant.
   * - i+3
     - output buffer head
     - ``nc_req_*`` valid. The credit pulse for the freed queue entry reaches the slice in the same cycle.

A slice holds 2 demand and 4 prefetch credits, one for each entry of its queues in the top, and spends one on every
request. The top returns a ``demand_credit`` or ``prefetch_credit`` pulse for every entry that leaves a queue, so a queue
never overflows. An assertion in ``npf_request_fifo`` checks it.

Each queue keeps its oldest entry in a head register of its own and the others in a ring behind it, so the arbiter
takes the head's valid bit and data straight from flip-flops. A grant refills the head from the ring, or from the
spine stage in the same cycle when the ring is empty. A request that arrives while the head is full is written into
the ring even if the same cycle's grant lets it go to the head. It is then not counted.

Arbitration
~~~~~~~~~~~

The arbiter grants at most one queue head a cycle, and only while the output buffer has a free entry. A demand head is
granted before any prefetch head. Each class keeps its own round-robin pointer over the slices. A counter of demand
grants made while some prefetch head waits is cleared by a prefetch grant and whenever no prefetch head waits. When it
reaches 4, the next grant goes to a prefetch head, so a waiting prefetch head is passed over by at most four demand
grants in a row.

The data of the granted head is selected in two steps. Each class's head is selected by that class's round-robin pick,
which does not wait for the other class, the demand count or the buffer, and the class choice follows as a 2:1
select. The slice number is prepended to the 8-bit tag. With no head valid the selected request is 0.

Output buffer
~~~~~~~~~~~~~

The buffer has a head register, which drives ``nc_req_valid``, ``nc_req_addr`` and ``nc_req_tag``, and a tail register.
``nc_req_ready`` is taken from its pin without a register. It only selects whether the head holds or advances.

.. list-table::
   :header-rows: 1

   * - Head
     - ``nc_req_ready``
     - Next head
     - Next tail
   * - empty
     - any
     - tail if valid, else the grant
     - the grant if the tail was valid and a grant is made
   * - valid
     - 1
     - tail if valid, else the grant
     - the grant if the tail was valid and a grant is made
   * - valid
     - 0
     - unchanged
     - the grant, which can only be made with the tail empty

Because a grant is made only while at most one entry is occupied, the arbiter never depends on ``nc_req_ready``, and a
request is neither sent twice nor lost. With ``nc_req_ready`` high the buffer passes one request a cycle. A copy of the
tail's valid bit steers the 59 data bits of the head, which keeps that load off the grant path.

Register port
-------------

The register port crosses between ``reg_clk`` and ``clk`` with a request toggle and an acknowledge toggle. Address,
write flag and write data are captured on the ``reg_clk`` side in registers without reset when a transfer starts, and
stay unchanged until the next transfer. The read data crosses back in a ``clk`` register without reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Action
   * - ``reg_clk`` side
     - ``reg_req`` is registered at its pin. In the idle state, with the ``clk`` domain out of reset, the transfer
       starts: address, write flag and write data are captured and the request toggle changes.
   * - ``clk`` side
     - The request toggle passes a two-flop synchronizer and two more stages. A change against the previous value is
       the access strobe. The configuration unit performs the write or supplies the read value (0 for a write), which is
       captured in the read data register, and the acknowledge toggle changes.
   * - ``reg_clk`` side
     - The acknowledge toggle passes four stages likewise. On its change the read data is captured in ``reg_rdata``
       and ``reg_ack`` rises. ``reg_ack`` falls once ``reg_req`` has been seen low.

A transfer takes about eight ``reg_clk`` cycles from the rise of ``reg_req`` to the rise of ``reg_ack`` (39.5 ns in the
testbench), most of it in the four acknowledge stages.

Resets of the handshake
~~~~~~~~~~~~~~~~~~~~~~~

Each reset is synchronized into the other domain by a two-flop synchronizer from the other domain's synchronized reset,
so it is asserted and released synchronously there. The own reset clears a domain's handshake flip-flops
asynchronously. The foreign reset clears them synchronously and blocks the strobe.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Side
     - Cleared by the foreign reset
     - Not cleared
   * - ``reg_clk``
     - request toggle, acknowledge stages 3 and 4, previous value, wait state
     - ``reg_ack`` of a transfer already acknowledged, which then ends normally when ``reg_req`` falls
   * - ``clk``
     - request stages 3 and 4, previous value, acknowledge toggle
     - first two synchronizer stages

The ``clk`` side also counts as blocked until two cycles after the ports open following ``rst_n``. A toggle change
caused by a reset reaches the other side's strobe through four stages, and the reset through two, so the block arrives
first. Configuration registers are reset by ``rst_n`` only.

With ``reg_rst_n`` alone, a transfer whose access the ``clk`` side has already made stays done, and its acknowledge is
lost. A transfer not yet seen by the ``clk`` side is not performed. With ``rst_n`` alone, a request that has not been
acknowledged waits and is performed once after the release on the reset register values. A transfer that the ``clk``
side performed shortly before ``rst_n`` can still be acknowledged within the first three ``reg_clk`` edges of ``rst_n``,
because the ``reg_clk`` side sees the reset only through its synchronizer. Its effect is undone by the reset.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

For ``rst_n``, the ``reg_clk`` side must clear its request toggle before the ``clk`` side samples the toggle again.
Otherwise a toggle left at 1 by an odd number of transfers would be seen as a new request. The ``clk`` reset is asserted
asynchronously with ``rst_n``. The ``reg_clk`` synchronizer takes it at the first ``reg_clk`` edge, shows it after the
second and the toggle is cleared at the third, within 15 ns. If the first sample resolves late, this takes one more
edge, within 20 ns. After ``rst_n`` rises, the ``clk`` synchronizer releases at the second ``clk`` edge, the ports open
four edges later and the handshake two edges after that. The first toggle sample that reaches the strobe is taken at
the seventh ``clk`` edge after the rise, at least 5.0 ns later. ``rst_n`` must therefore last at least 10 ns, or 15 ns
when a synchronizer resolves late.

For ``reg_rst_n``, the ``clk`` side must clear its acknowledge toggle before the ``reg_clk`` side samples it again. The
``clk`` side clears it at the third or fourth ``clk`` edge after the assertion (3.3 ns), while the ``reg_clk`` side
samples again only two ``reg_clk`` edges after the release. This sets no length of its own.

Both resets are specified at 15 ns (3 ``reg_clk`` cycles, 18 ``clk`` cycles), which covers these bounds.

Resets and start-up
-------------------

``rst_n`` passes one ``npf_reset_sync`` in ``clk``. Its output is the ``rst_n`` of every slice, which synchronizes it
once more, so the slices leave reset two cycles after the synchronizer releases. The same output clears the port
readies, ``nc_req_valid`` and ``tu_line_valid`` asynchronously, so the ports go quiet at once. It also opens the clock
gate of the east output register, whose line, ray and entry load zeros at every edge of the reset. The handshake
flip-flops use the asynchronous clear of their own domain's reset. Other data registers have no reset.

Control flip-flops use a synchronous reset from a registered copy of the synchronizer's output. Each copy is one
flip-flop placed in the region that it serves, so no synchronous reset has to cross the die and fan out in the same
cycle. The copies are cleared asynchronously with the synchronizer and released one edge after it, so every control
flip-flop takes the reset at the first edge after ``rst_n`` falls. The copies have an asynchronous clear and are
therefore left out of the scan chains, as are the synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Copy
     - Region
     - Resets
   * - ``rst_west_n``
     - west end
     - return pin register, west return column stage, arbiter, output buffer tail, west start-up count
   * - ``rst_queue_n`` (6)
     - west end
     - one request queue each, with its spine stage
   * - ``rst_middle_n``
     - middle
     - middle return column stage and top drop, dispatch register, delivery merge register
   * - ``rst_east_n``
     - east end
     - east ingress except the readies, east return column stage, east start-up count
   * - ``rst_register_n``
     - north, middle
     - configuration registers, handshake resume count, register port start-up count

Each region that opens a port counts the start-up from its own copy. ``tu_push_ready`` and ``tu_pop_ready`` rise at the
fourth edge after the synchronizer's release, which is 6 or 7 edges after ``rst_n`` rises, and the slices have left
reset two edges earlier. Returns are taken from the same cycle on, the arbiter grants only then, and the handshake is
unblocked two edges later. ``reg_rst_n`` passes its own ``npf_reset_sync`` in ``reg_clk``.

Configuration and status
------------------------

The registers of the Brownsea-NPF interface specification, section Registers, are kept in ``npf_config``. Written
credit limits and scan distances are saturated before they are stored, so the slices always see values in range.
``SLICE_ENABLE``, ``CREDIT_LIMIT`` and ``SCAN_DISTANCE`` drive the slices' configuration inputs directly.

The slices' error pulses are ORed by kind and the drop pulses of the six slices and of the top are kept apart, each in
a register, before they are applied. The top drops a return two cycles earlier than a slice would, so two drops can
meet in one cycle, and the count adds the number of pulses. A status bit is set by an error in the same cycle as a
write of 1 to it. A write to ``DROPPED_RETURNS`` loads the number of drops of that cycle. The count saturates at 0xFFFF.

Clock gating
------------

Every gate is an ``npf_clock_gate`` whose enable comes from a flip-flop through little logic, or from an input pin for
the pin registers.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Registers
     - Enable
     - Flip-flops
   * - return pin register (tag, data)
     - ``nc_rsp_valid``
     - 520
   * - return column stage (tag, data), each of 3
     - column select in the pin register
     - 3 x 520
   * - request spine stage, each slice
     - slice ``req_valid``
     - 6 x 57
   * - request queue head, each of 12
     - a grant of the head, or a request into an empty queue
     - 12 x 56
   * - request queue ring entry, each of 24
     - a request written there while the head is full
     - 24 x 56
   * - output buffer head
     - head empty or ``nc_req_ready``
     - 59
   * - output buffer tail
     - a grant
     - 59
   * - push ingress register
     - ``tu_push_valid``
     - 70
   * - pop ingress register
     - ``tu_pop_valid``
     - 6
   * - dispatch push and pop data
     - ingress push valid, ingress pop valid
     - 76
   * - delivery merge register
     - a slice line valid, merge valid or reset
     - 585
   * - east output register
     - merge valid, output valid or reset
     - 585
   * - configuration and status
     - register write, a sampled error or drop, or reset
     - 32
   * - read data, ``clk`` side
     - access strobe
     - 32
   * - hold registers and ``reg_rdata``, ``reg_clk`` side
     - transfer start, acknowledge
     - 73

Gates on registers with a synchronous reset are held open while their reset copy is asserted.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - Module
     - Assertion
   * - ``npf_delivery``
     - At most one slice drives a valid line in a cycle.
   * - ``npf_request_fifo``
     - No write to a full queue and no read of an empty one.
