Design review
=============

The plan was reviewed against the requirements before the RTL was written, by working concrete cases through it. Each
row gives a failing case that the review showed, how the plan was changed, and the test or run that covers it. Runs
named ``test=NAME`` are runs of the top-level testbench (Brownsea-NPF verification plan). Rows R12 to R15 come from a
second reading of the plan, and rows R16 to R20 from a review of the clock structure of release 1.1, where it meets
both levels, the modes, the corners, the port budgets and the figures of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``nc_req_ready`` registered at its pin, the ready sequence 0, 1, 1, 0 sends held request A twice and the
       next request B never. B's slot and credit leak, its pop waits forever, and A's second return can land in a reused
       slot.
     - high
     - ``nc_req_ready`` steers the hold or advance of a two-entry output buffer at the west edge directly. It is the
       only input not registered at its pin.
     - ``test=backpressure``: random ready, every request seen once and every tag returned once.
   * - R2
     - A pop is looked up in the cycle in which its line's return is written. The lookup sees the line as requested
       and makes the pop pending, the write sees no pending pop, no replay is raised and the ray hangs.
     - high
     - The lookup takes a line from the slice's return input register and write buffer. The replay request is a level
       raised in every cycle in which a pending pop has its line arrived or held.
     - ``test=cases``: pop and return in the same and adjacent cycles at each offset; pipeline model.
   * - R3
     - A push after a pop that went pending, or in the same cycle, reuses the popped stack row. The replay then sends
       the pushed entry with the old line, and a waiting demand fetches the wrong node. A row read and written in one
       cycle is undefined on the stack macro.
     - high
     - Entries of pending pops are kept in an eight-entry pending table per slice, and pops are held off at the east
       ingress before it can overflow. Pushes are written through a write register with a read bypass.
     - ``test=cases``: pop miss then push of the same ray, same-cycle pop and push, full pending table; assertion in
       the stack RAM wrapper that no row is read and written in one cycle.
   * - R4
     - A demand takes over slot 11 while the slot's earlier return is still in the write buffer. The buffered write
       lands and the demand's replay delivers the wrong line.
     - high
     - Line records have the states requested, arrived and held, and only a held line is taken over. The write buffer
       forwards the youngest entry of a slot.
     - ``test=cases``: demand at credit limit 1 and 2 with the write buffer occupied; pipeline model.
   * - R5
     - With demand-first arbitration, a node cache at half rate and a pop missing every second cycle, prefetch heads are
       never granted, including the one that a pending pop waits for.
     - medium
     - The arbiter grants a waiting prefetch head after four demand grants in a row.
     - ``test=backpressure``: throttled node cache and high miss rate, with an assertion on pending-pop age.
   * - R6
     - A slice clock gate enabled by occupancy alone stops the clock for the first push after idle or reset and for
       the last pop's delivery.
     - high
     - The slice gate's enable also covers transfers dispatched towards the slice one stage ahead and any valid in the
       slice pipeline.
     - ``test=cases`` and ``test=idle``: first push after reset and after idle, last pop of the last ray; gate-level
       simulation of the same runs.
   * - R7
     - ``rst_n`` alone in mid-traffic: a return for a request issued before the reset lands after it in a reused slot
       with the same tag and is delivered for the wrong node.
     - high
     - Interface rule: the node cache is reset with the block's ``clk`` domain or drains first (interface
       specification, section Node cache return).
     - ``test=rst``: the node cache model drops its outstanding requests at the reset and asserts that no earlier tag
       returns.
   * - R8
     - Register handshake across resets: a write committed on the ``clk`` side before ``reg_rst_n`` cannot be undone,
       and handshake flip-flops released by the other domain's reset can leave the toggles out of step, giving a double
       access or a hung ``reg_ack``.
     - medium
     - Both resets are synchronized into both domains for the handshake flip-flops, committed writes stay done, and
       both resets last at least 15 ns.
     - ``test=resets_min``: each reset alone and both together in each cycle of a register transfer, from a random
       start state.
   * - R9
     - The line macros (33.25 x 46.8 um, 521 pins on one 46.8 um edge) do not fit on the far edge and sides of a
       237 x 134 um slice with their pins facing the logic: seven of eight fit and no stack macro.
     - high
     - Eight line macros in four columns of two against the spine edge in facing pairs, logic channels between facing
       pin edges, stack macros along the far edge.
     - Slice floorplan and placement run, with the floorplan check script holding macro orientation and pin sides.
   * - R10
     - The line macros' Liberty charges 1.345 pJ on every clock edge whatever the enable, so ungated SRAM clocks add
       about 52 mW a slice, which breaks the IR share and the idle power ratio.
     - high
     - Every SRAM clock is gated by its own access, lanes idle when no prefetch is possible, and the IR limit is split
       0.6% in the slice and 1.8% at the top.
     - Power runs of the three workloads on the routed netlist; ``test=idle`` and ``test=one_slice`` assert that no
       SRAM enable or clock edge occurs outside the active slice.
   * - R11
     - A slice outline sized from synthesized area reaches 67 to 70% after scan, SRAM hold buffers and repair, over the
       62% target.
     - medium
     - The outline is derived from the placed and repaired area after the first synthesis and frozen with the RTL.
     - Floorplan check script reporting utilization at placement and after routing, recorded in runs/.
   * - R12
     - The node cache stalls and a slice's demand queue is full. Ray 5 pops entry P at depth 3, which goes pending with
       no line record because its demand cannot issue. Entry Q is pushed at depth 3 and a lane prefetches it. Matching
       by ray and depth, the replay delivers P's entry with Q's line.
     - high
     - Each line record has a popped bit. Replays match only records with it set, and lane scans and new pops only
       records with it clear. The pipeline model uses a one-entry demand queue so that the case is reachable.
     - ``test=cases`` (review case 1); pipeline model.
   * - R13
     - After an odd number of transfers the request toggle rests at 1. ``reg_rst_n`` alone clears it, and if the
       toggle's change reaches the ``clk`` side before that side's clear, a false write of whatever is on the address and
       data inputs follows and stays, since configuration is not reset by ``reg_rst_n``.
     - high
     - ``reg_rst_n`` is synchronized into ``clk`` and blocks the access strobe there. The toggle path has two more
       stages than the reset path, so the block arrives first. Address and data are held in flip-flops without reset.
     - ``test=resets_min`` and ``test=cases`` (review case 2).
   * - R14
     - Two pops of one ray in successive cycles: when the first delivery is turned into a replay by a full write
       buffer, the second is dropped as a pop of a ray with a pending pop, and the traversal unit waits forever for a
       line. No port shows which outcome applies.
     - medium
     - A ray may be popped again only in a cycle after the one in which its previous line was delivered. Every earlier
       pop is dropped with ``STATUS`` bit 2, whatever the first pop's outcome.
     - ``test=errors`` and ``test=cases`` (review case 3).
   * - R15
     - With C = 4 and D = 4, a ray holds the lines of its four entries and pushes a fifth. Having no free credit, the
       lane never prefetches it, the pop misses, its demand drops a line that is fetched again later, and delivery falls
       to half a line a cycle whenever stacks are deeper than C.
     - high
     - When a ray's credits are all in use, a prefetch candidate takes over the ray's deepest held line if that line
       lies deeper, and the lane keeps reading such rays.
     - ``test=cases`` (review case 4): steady push and pop traffic on rays whose stacks are deeper than C. The
       full-load run keeps stacks at most four deep, since deeper stacks need more than one fetch a delivered line.
   * - R16
     - The figures of release 1.0 quoted the top's own mean arrival (832 ps) and its view's tree paths as if they were
       the block's. Flat, the block's registers spread further, so a spread target set from the top alone cuts too
       deep while gates stay on their nearest taps.
     - high
     - Release 1.0 measured again flat at SS and FF with the project's clock arrival check. Every gate stands at the
       centroid of its sinks and the tree builder balances gated against ungated branches in the slice; at the top the
       gates and free branches of each register tap are evened out by script (``flow/npf/clock_balance.tcl``). Spread
       target 100 ps.
     - ``make clock-arrival`` on release 1.0 (``runs/clock-baseline.rst``) and on the layouts of the new clock
       structure (``runs/clock-r01.rst``, ``runs/repairs-r01.rst``).
   * - R17
     - Halving the top's hold buffers, mostly RVT, lifts its SLVT share from 31.8% to about 37%, over the 32% limit.
     - high
     - After the routed repair, SLVT cells whose setup slack stays above the layout's margin go back to LVT until the
       share is at 30% (``flow/vt_recover.tcl``). The SLVT share stands in the README's targets.
     - ``scripts/netlist_shares.py`` on the final netlists of both levels (``runs/clock-r01.rst``).
   * - R18
     - A slice gate at the root leaves the 27 free-clock registers (input and return valids, settings, slice enable,
       most of them port registers) about 300 ps before the gated registers, against sign-off's port-register skew
       bound of 41.7 ps.
     - high
     - The slice gate stands at the centroid of its sinks next to the clock pin, and the free-clock registers hang on
       the same root, balanced by the tree builder against the gated branches. Their mean arrival is reported apart
       (``npf_slice_free``).
     - Sign-off's port-register skew at the slice level at SS and FF; ``make clock-arrival`` (free against all
       registers); power ratios.
   * - R19
     - The top's trims against a slice's insertion hold at one corner only. The top's trunk is mostly wire, the slice's
       delay mostly cells, and the trees scale 0.52 to 0.60 from SS to FF, so about 26 ps can open at FF and flat hold
       on the east inputs goes negative, which neither level's own sign-off sees.
     - medium
     - The top's trims are buffer chains, which scale with the slice's cells. The offset between the top's and the
       slices' mean arrival is bounded at 20 ps at SS and FF and checked flat.
     - ``make clock-arrival`` (offset at SS and FF) and ``make flat-timing`` (hold at SS and FF), both in ``make
       signoff``.
   * - R20
     - With the block's insertion cut from about 832 ps to at most 600 ps, a chip balanced for release 1.0 clocks the
       block's registers at least 232 ps early. The west inputs keep at most 98 of their 330 ps, and the outputs fail
       hold at the chip. A bound alone gives the chip no offset to build to.
     - medium
     - The timing views and the integration notes' clock table change with the release, and the notes state the mean
       arrival at SS, TT and FF with a tolerance.
     - Hand-off views and integration notes of release 1.1 against the clock arrival check's figures
       (``*_clock.txt`` in the hand-off).

