Brownsea-NPF interface specification
====================================

Brownsea-NPF keeps an eight-entry traversal stack for each of 384 rays and fetches the 64-byte node line of a stack
entry from the node cache before the traversal unit pops it. A pop is answered on the line output with the popped
entry and its line. This document gives what is seen at the ports and registers, in enough detail to verify the block
from it.

Conventions
-----------

All transfers except the register port are synchronous to ``clk``. A transfer *in cycle k* has its valid and its ready
high during cycle k and is taken at the rising edge that ends cycle k. Latencies count clock edges from that edge.
Bus fields are given most significant first.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 1.2 GHz (833 ps).
   * - ``rst_n``
     - Active-low reset of the ``clk`` domain. Asserted asynchronously, released through a synchronizer.
   * - ``reg_clk``
     - Register port clock, 200 MHz (5 ns), asynchronous to ``clk``.
   * - ``reg_rst_n``
     - Active-low reset of the register port front end in the ``reg_clk`` domain.
   * - ``test_mode``, ``scan_en``
     - Test controls. Both are 0 in functional operation.
   * - ``scan_in[55:0]``, ``scan_out[55:0]``
     - Scan chains (mux-D, shifted at 100 MHz with ``scan_en`` = 1). Chains 0 to 47 run through the slices, chains 48 to
       54 through the top's ``clk`` domain and chain 55 through its ``reg_clk`` domain.

Ports
-----

Node cache request (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``nc_req_valid``
     - out
     - A request is offered.
   * - ``nc_req_ready``
     - in
     - The node cache takes the request in this cycle. This is the only input that acts in the cycle it is given.
   * - ``nc_req_addr[47:0]``
     - out
     - Node line address, bits [63:16] of the stack entry.
   * - ``nc_req_tag[10:0]``
     - out
     - Tag ``{slice[2:0], bank[1:0], slot[5:0]}`` of the line buffer slot that the line is written to.

Offered requests follow the usual valid/ready rules: once ``nc_req_valid`` is high, it and the address and tag stay
unchanged until the request is taken. Each request is offered once and taken once. A tag is never offered while an
earlier request with the same tag has not been returned.

Node cache return (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``nc_rsp_valid``
     - in
     - A line is returned. There is no ready: the block takes one return in every cycle.
   * - ``nc_rsp_tag[10:0]``
     - in
     - The tag of the request.
   * - ``nc_rsp_data[511:0]``
     - in
     - The 64-byte node line.

The node cache returns every request it has taken exactly once, in any order, after any delay of at least one cycle,
and at most one return a cycle. It must not hold a request of the block across a reset of the ``clk`` domain alone: it
is reset with the block, or it drains every taken request before ``rst_n`` is asserted. A return issued before such a
reset would land in a slot that is reused after it, and the 11-bit tag cannot tell the two apart. A return whose slot is
not waiting for a line (slice numbers 6 and 7 included) is dropped and counted in ``DROPPED_RETURNS``.

Push and pop (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``tu_push_valid``, ``tu_push_ready``
     - in, out
     - Push handshake. ``tu_push_ready`` is high in every cycle outside reset.
   * - ``tu_push_ray[8:0]``
     - in
     - Ray ID. Bits [8:6] select the slice (0 to 5), bits [5:0] the ray within it. Values 384 to 511 must not be used.
   * - ``tu_push_entry[63:0]``
     - in
     - Stack entry: node line address [63:16], entry distance [15:8], buffer slot [7:0]. The block uses the address
       and returns the whole entry unchanged with its line.
   * - ``tu_pop_valid``, ``tu_pop_ready``
     - in, out
     - Pop handshake. ``tu_pop_ready`` is a registered output and does not depend on ``tu_pop_valid`` or the ray.
   * - ``tu_pop_ray[8:0]``
     - in
     - Ray ID.

Line out (east edge)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``tu_line_valid``
     - out
     - A popped entry and its line are delivered in this cycle. There is no ready.
   * - ``tu_line_ray[8:0]``
     - out
     - Ray ID of the pop.
   * - ``tu_line_entry[63:0]``
     - out
     - The popped entry, as it was pushed.
   * - ``tu_line_data[511:0]``
     - out
     - The node cache's line for the entry's address.

At most one line is delivered a cycle. When ``tu_line_valid`` is low the other line outputs are 0, except from the
assertion of ``rst_n`` to the next rising edge of ``clk``, when they may still hold the last line.

Register port (north edge, ``reg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``reg_req``
     - in
     - Request, four-phase handshake.
   * - ``reg_ack``
     - out
     - Acknowledge.
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[7:0]``
     - in
     - Byte address of a 32-bit register.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high after a read, 0 after a write.

The requester sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and then raises ``reg_req``. It holds all four
until it sees ``reg_ack`` high, then lowers ``reg_req``. The block lowers ``reg_ack`` after it has seen ``reg_req`` low.
A new request may be raised once ``reg_ack`` is seen low. A transfer takes about 8 ``reg_clk`` cycles
(40 ns). The port inputs are sampled on ``reg_clk`` and may change 2.5 ns after its rising edge.

Stacks
------

Each ray has a stack of eight entries. A push adds an entry on top. A pop removes the top entry, and the block later
delivers that entry with its node line on the line output. The stack state seen by a push or pop is that left by all
pushes and pops taken in earlier cycles. A push and a pop of the same ray in one cycle apply the pop first, so the pop
takes the old top entry and the pushed entry becomes the new top.

A ray is *resident* while its stack holds an entry or a pop of it has not yet been delivered.

Protocol errors
~~~~~~~~~~~~~~~

The following transfers are protocol errors. The block drops them, sets a sticky bit in ``STATUS`` and goes on. A
dropped pop delivers no line and a dropped push changes no stack.

.. list-table::
   :header-rows: 1

   * - Case
     - STATUS bit
     - Rule
   * - Early pop
     - 2
     - A pop of ray R in cycle p while an earlier pop of R that was not dropped has not had its line on ``tu_line_*``
       in a cycle before p. A ray may be popped again only in a cycle after the one in which its previous line was
       delivered. This rule is applied first.
   * - Pop of an empty stack
     - 1
     - A pop of a ray whose stack is empty.
   * - Push to a full stack
     - 0
     - A push to a ray whose stack holds eight entries after the same-cycle pop, if any.

Because of the early-pop rule, a ray never has more than one pop waiting for its line. Lines of one ray are therefore
delivered in pop order, while lines of different rays may be delivered in any order.

Line delivery
-------------

Every pop that is not dropped is delivered exactly once on ``tu_line_*`` with its ray, its entry and the node cache's
line for that entry's address.

A pop whose line is already in the block's line buffer is delivered with a fixed latency: ``tu_line_valid`` rises 6
clock edges after the edge that took the pop. The specification's limit for this latency is 8 cycles. Such a pop is
said to *find its line*. A pop whose line has been requested but not yet returned, or whose line was never requested,
is delivered later, after its line returns. The block then requests the line itself (a demand request) if no request
for it is outstanding.

While such late deliveries are waiting, the block takes a cycle from the pop port for each of them: ``tu_pop_ready`` is
low in that cycle. ``tu_pop_ready`` is also low while the block could not hold more pops that miss their line, and while
``clk``'s reset is in effect (below).

Node requests and prefetch
--------------------------

The block reads each resident ray's entries from the top downward, up to the scan distance ``D`` (``SCAN_DISTANCE``),
and requests the lines of entries that it holds no line for, while the ray has fewer than ``C`` lines held or
requested (``CREDIT_LIMIT``). The credit limit counts demand requests too. When all of a ray's credits are in use, the
line of the ray's deepest entry that is held gives way to a newer, shallower entry, or to a demand. A lowered credit
limit takes no line away. Until a ray's use falls below it, the ray requests a line only in place of a held line that
gives way, so its number of lines does not grow. A slice whose bit in
``SLICE_ENABLE`` is 0 makes no prefetch requests, but its pops are delivered through demand requests.

Which lines are requested, and in what order, is free: a testbench must not expect a particular request sequence. The
block never has two requests with the same tag outstanding, and it issues at most one request a cycle. The same node
address may be requested more than once, for different rays or again after its line gave way.

Without contention a request leaves at a fixed time. This holds in a block where no other ray has a line that it can
request, no request is outstanding at the node cache, no pop waits for its line, no push or pop is taken between the transfer and the request, ``nc_req_ready`` is
high and the last register transfer ended at least 20 cycles before the push or pop.

.. list-table::
   :header-rows: 1

   * - Request
     - ``nc_req_valid`` rises
   * - Prefetch of a pushed entry, for a ray with a free credit
     - 11 clock edges after the edge that took the push
   * - Prefetch of a pushed entry that takes over the line of a deeper entry (all credits in use, the deeper line
       returned at least 10 cycles before the push)
     - 11 clock edges after the edge that took the push
   * - Demand for a popped entry whose line was never requested
     - 10 clock edges after the edge that took the pop

Under contention a request can leave later, and the order stays free.

Throughput
----------

Under full load, with all 384 rays resident, pushes and pops every cycle, a node cache that takes every request at
once and returns each line within a few tens of cycles, and every pop finding its line, the block delivers one line a
cycle (at least 990 lines in 1,000 cycles).

Registers
---------

Registers lie in the ``clk`` domain and are reached through the register port. ``reg_addr[1:0]`` must be 0. Other
addresses read 0 and ignore writes, and their transfers are acknowledged as usual. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x00
     - ``SLICE_ENABLE``
     - [5:0]
     - RW
     - 0x3F
     - Bit s enables the prefetch of slice s.
   * - 0x04
     - ``CREDIT_LIMIT``
     - [2:0]
     - RW
     - 4
     - Lines a ray may hold or have requested. The whole 32-bit written word is saturated, so a value below 1 reads
       back as 1 and one above 4 as 4 (a write of 8 reads back as 4).
   * - 0x08
     - ``SCAN_DISTANCE``
     - [3:0]
     - RW
     - 4
     - Entries, from the top down, that the prefetch examines. The whole 32-bit written word is saturated, so a value
       below 1 reads back as 1 and one above 8 as 8 (a write of 16 reads back as 8).
   * - 0x0C
     - ``STATUS``
     - [2:0]
     - RW1C
     - 0
     - Sticky protocol error bits (section Protocol errors). Writing 1 to a bit clears it. An error in the same cycle
       as the clearing write leaves the bit set.
   * - 0x10
     - ``DROPPED_RETURNS``
     - [15:0]
     - RO, write clears
     - 0
     - Returns dropped because their slot was not waiting for a line. Saturates at 0xFFFF. A write of any value clears
       it, and a drop in the same cycle as the write leaves it at 1.

A write takes effect before ``reg_ack`` rises. A read returns the register's value at some ``clk`` cycle between the
rise of ``reg_req`` and the rise of ``reg_ack``.

Resets
------

``rst_n`` resets the whole ``clk`` domain: every stack is emptied, every line and pending pop is forgotten and the
registers return to their reset values. ``tu_push_ready``, ``tu_pop_ready`` and ``nc_req_valid`` go low at once when
``rst_n`` is asserted and stay low until 6 or 7 ``clk`` cycles after its release, and returns are ignored until then.
The first push or pop may be taken in the first cycle in which its ready is high. Lines in flight are not
delivered. The register port's front end keeps running. A register request that is pending while ``rst_n`` is asserted
waits without acknowledge and is performed once, after the reset, on the reset register values. A transfer that the
``clk`` side performed just before ``rst_n`` can still be acknowledged during the first three ``reg_clk`` edges of the
reset, because the acknowledge crosses a synchronizer; it is then not performed again, and an acknowledge that has
risen stays high until ``reg_req`` falls. A write that was performed before ``rst_n`` is undone by the reset.

``reg_rst_n`` resets the register port's front end only: ``reg_ack`` goes low, and the ``clk`` domain, its
registers and its traffic go on unchanged. A transfer in progress when ``reg_rst_n`` is asserted is either performed
once or not at all; its acknowledge is lost. No other register changes. After the release the requester starts again
with ``reg_req`` low.

Each reset must be held for at least 15 ns (3 ``reg_clk`` cycles, 18 ``clk`` cycles). Each is synchronized into both
domains by two-flop synchronizers, which take up to three edges of the receiving clock to see it, and the other
domain's side of the register handshake must be cleared before the resetting domain leaves reset: three ``reg_clk``
edges take at most 15 ns. Both clocks must run during a reset.

With ``test_mode`` at 1 and ``scan_en`` at 0 (scan capture), the release of each reset reaches its domain straight
from the pin, without the two synchronizer edges. ``tu_push_ready``, ``tu_pop_ready`` and ``nc_req_valid`` then stay
low until 4 or 5 ``clk`` cycles after the release of ``rst_n``, two cycles fewer than in functional operation. The
register port's front end leaves reset at the release of ``reg_rst_n`` and takes two more ``reg_clk`` edges to see the
``clk`` domain running, one of which overlaps the edge that samples ``reg_req``. A register request raised before the
first ``reg_clk`` edge after that release is therefore acknowledged one ``reg_clk`` cycle later than the same request
in steady operation, against three cycles later in functional operation.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Pop and push of one ray in one cycle
     - The pop takes the old top entry, the push becomes the new top. Both count as taken in that cycle.
   * - Pop of a ray whose previous line has not yet been delivered
     - Early pop: dropped, ``STATUS`` bit 2.
   * - Push to a ray whose popped entry is still waiting for its line
     - The new entry takes the popped entry's place on the stack. The waiting pop is still delivered with its own
       entry and its own line.
   * - Pop and the return of its line in the same cycle
     - The pop finds its line and is delivered with the fixed latency. So does a pop whose line returned in an
       earlier cycle, unless the line has since given way (the block then requests the address again).
   * - Pop whose line returns later
     - Delivered after the return, with its own entry and line; the order against other rays' lines is free.
   * - A return and a delivery needing the same line buffer bank in one cycle
     - Both complete, and the delivery keeps its fixed latency. A slice holds up to two returned lines that wait for
       their banks (tag bits [7:6]). When both places are taken and a third line returns, the older waiting line is
       written out at once, and a delivery in that cycle from that line's bank, or of that line itself, is made later
       as if the line had not been there. Deliveries from the other banks keep their fixed latency.
   * - Demand for a ray whose credits are all in use
     - The ray's deepest held line gives way; if none is held yet, the demand waits for the first of its lines to
       arrive and takes that one.
   * - Two slices requesting in one cycle
     - One request a cycle leaves the block; demand requests go before prefetches, slices take turns, and a waiting
       prefetch goes out after four demand requests in a row. The order is otherwise free.
   * - Register write in mid-traffic
     - Takes effect between two cycles; no transfer is lost or repeated. Requests already issued, and entries already
       read, can still leave after the change, also prefetches of a slice whose enable was cleared. A lowered credit
       limit or a cleared slice enable removes no line.
   * - A return to a slot that is not waiting
     - Dropped and counted.
   * - A protocol error and a clearing write of ``STATUS`` in one cycle
     - The bit stays set.
