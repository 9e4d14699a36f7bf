Brownsea-NPF verification plan
==============================

The block is verified at the top level by a self-checking SystemVerilog testbench, ``npf_tb``, which holds one
instance ``dut`` of ``npf`` and checks it only at its ports. The expected behaviour comes from a reference model
written from the Brownsea-NPF interface specification. The slices are tested where they stand, inside the top.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/npf_tb_pkg.sv``
     - Shared state: the cycle count, error reporting, the random generator (xorshift, seeded by ``+seed``), the node
       line of an address (a hash of the 48-bit address) and the SRAM watch read by the macro models.
   * - ``tb/npf_model.sv``
     - Reference model (class ``npf_model``): stacks, pops waiting for their line, protocol errors, expected lines,
       register values, ``STATUS`` and ``DROPPED_RETURNS``.
   * - ``tb/npf_node_cache.sv``
     - Node cache model with random or alternating ``nc_req_ready``, a random return delay, held returns for directed
       cases and injected returns to slots that wait for nothing.
   * - ``tb/npf_reg_driver.sv``
     - Register port requester: four-phase transfers on ``reg_clk``, handshake checks and the register checks against
       the model.
   * - ``tb/npf_tb.sv``
     - Top: clocks, resets, the instances and the run selection.
   * - ``tb/npf_tb_monitor.svh``
     - Checks at every rising edge of ``clk``.
   * - ``tb/npf_tb_traffic.svh``
     - Traffic unit driver: random traffic and the full-load workload.
   * - ``tb/npf_tb_tests.svh``, ``tb/npf_tb_cases.svh``
     - The runs and the directed cases.
   * - ``sim/fakeram7_64x256.sv``, ``sim/fakeregfile_128x64.sv``
     - Macro models. Each reports its chip enables and clock edges to the SRAM watch, with its slice taken from its
       instance path (``u_slice_N``). The stack macro model also reports a row that is read and written in one cycle.

``clk`` runs at 833 ps (``+period_ns`` overrides it) and ``reg_clk`` at 5 ns with a phase that depends on the seed.
Inputs of the ``clk`` domain change on the falling edge of ``clk`` and register port inputs on the falling edge of
``reg_clk``. Outputs are sampled on the rising edges. Cycle k is the cycle that ends with rising edge k, and a
transfer in cycle k is taken at that edge.

Both resets start high and every run begins by asserting them together a quarter of a ``clk`` period after time 0,
which is ahead of the first rising edge of ``clk`` (417 ps at 833 ps). The asynchronous clears therefore act before
any flip-flop is clocked. Verilator sees no edge in a change at time 0, so a reset asserted there would act only at
the first clock edge, and on a netlist started from random two-state values the assertions would judge random state.
The resets are released 40 ns later, away from a ``clk`` edge.

Reference model
~~~~~~~~~~~~~~~

The model takes the transfers of each cycle in the order of the specification: the pop first, with the early-pop rule
ahead of the empty-stack rule, then the line delivered in that cycle, then the push, whose full-stack rule sees the
stack after the same-cycle pop. A pop that is not dropped waits for its line. A delivered line must belong to a ray
with a waiting pop and carry that pop's entry and the node cache's line for the entry's address. A ``rst_n`` empties
every stack, forgets every waiting pop and returns the registers to their reset values.

Errors and dropped returns are kept as events with their cycles, because the block may take some cycles to show them
and a register read samples at some cycle between the rise of ``reg_req`` and the rise of ``reg_ack``. A read of
``STATUS`` or ``DROPPED_RETURNS`` must lie within the range that these events allow, taking 16 ``clk`` cycles as the
longest delay from a pop, push or return to its register and the clearing write at any cycle of its transfer. An
error or a drop at least 16 cycles old and not followed by a clearing write must therefore show. A transfer cut by
``reg_rst_n`` before its acknowledge may or may not have been performed, so both values are accepted until a read
decides.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Line out
     - Every line matches the model (ray, entry, data). Lines of one ray come in pop order, and there is no line for a
       dropped pop or after a reset. The line outputs are 0 whenever ``tu_line_valid`` is low.
   * - Delivery time
     - Every pop that is not dropped is delivered within a bound (3,000 cycles, 2,000 in ``cases``, 1,000 in the
       directed cases of ``workload`` and in the second half of ``backpressure``). At the end of each run every pop has
       been delivered.
   * - Pop to line
     - A pop is measured when its entry's node was pushed once in the run, its line was returned in the pop's cycle or
       earlier, no request for it is outstanding at the pop and none follows before delivery, and its bank (taken from
       the tag) had fewer than three returns from 16 cycles before the pop to 4 after it, since a full write buffer
       may legally delay the delivery. A measured pop must be delivered 6 edges after the edge that took it.
   * - Requests
     - A request stays unchanged until taken, its tag is not offered while an earlier request with it is outstanding,
       its tag names slice 0 to 5 and its address belongs to an entry that the slice holds. A ray never has more
       requests outstanding than the credit limit (the higher limit is allowed for 500 cycles after a lower one is
       written). More than 64 cycles after a slice's ``SLICE_ENABLE`` bit is cleared its requests are demands, that
       is for the entry of a pop of that slice which waits for its line.
   * - Node cache model
     - Every taken request is returned once, at most one return a cycle, after at least one cycle. Requests held at a
       ``rst_n`` are dropped, and no request from before the reset returns after it.
   * - Readies and resets
     - ``tu_push_ready`` is high outside reset. While ``rst_n`` is asserted ``tu_push_ready``, ``tu_pop_ready``,
       ``nc_req_valid`` and ``tu_line_valid`` are low, and ``tu_push_ready`` rises 6 or 7 edges after the release
       (4 or 5 with ``test_mode`` at 1). Returns in that time are not counted. ``tu_pop_ready`` does not change
       between the falling edge, where the inputs change, and the next rising edge.
   * - Register port
     - ``reg_ack`` rises only while ``reg_req`` is high and falls only after it is low, is low while ``reg_rst_n`` is
       asserted, does not rise while ``rst_n`` is asserted (after 15 ns for the reset to reach the port), and every
       transfer completes within 40 ``reg_clk`` cycles outside ``rst_n``. ``reg_rdata`` is 0 after a write. Every
       read matches the model, unused addresses and unused bits read 0, and written values saturate.
   * - SRAM watch
     - While armed, no chip enable and no clock edge of a macro outside the allowed slices.

Runs
----

Each run is one set of plusargs. The top's twelve runs took 32.7 seconds together in Verilator (sums of its wall
times) in a partial sign-off run of the top on the testbench of commit 979531c, 30.7 seconds in the sign-off call on
commit bb005b5 and 41.2 seconds in the release call on commit abfc81e. Most of it is spent in ``cases``, ``workload``,
``latency`` and ``regs``. The slice's three runs took 13.7 to 14.6 seconds. The ``clk`` domain simulates at about
1,000 cycles a second while rays are resident in every slice, and at 2,500 with one slice busy. A run prints ``BENCH
PASS`` as its last line when no check failed, and ``BENCH FAIL`` otherwise. A watchdog ends a run at about twice its
normal length.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks beyond the common ones
     - Covers
   * - ``+test=workload +seed=1``
     - All 384 rays resident, stacks 1 to 4 deep, a pop and a push in every cycle, node cache ready in every cycle and
       returning after 8 to 40 cycles. Then a ``rst_n`` clears the rays and the workload's directed cases follow.
     - At least 990 lines in 1,000 cycles over a 1,000-cycle window. Prints ``FIGURE lines_per_kcycle`` and
       ``FIGURE pop_to_line_cycles``. The directed cases check as listed below.
     - Throughput, pop-to-line latency, R3, R10, the slice's pending table, demand queue, write buffer and slot
       lists
   * - ``+test=idle +seed=2``
     - No rays, register traffic, bus noise, returns to slots that wait for nothing; then one push and pop, and idle
       again.
     - No SRAM enable or clock edge while idle. First push after idle and the last pop are delivered.
     - R6, R10
   * - ``+test=one_slice +seed=3``
     - One slice's 64 rays at a sixth of full-load traffic.
     - Only that slice's SRAMs are enabled or clocked, and the watch saw activity there.
     - R10
   * - ``+test=rst +seed=4``
     - ``rst_n`` alone three times in mid-traffic, for 15 to 40 ns, with register traffic and returns during the
       reset. One reset hits a pending register write. A push and a pop of one ray are offered from the reset on.
     - Both are taken in the first ready cycle (the pop as an empty-stack error). The pending write is performed after
       the reset. Lines in flight are not delivered. The register port keeps working.
     - R6, R7
   * - ``+test=reg_rst +seed=5``
     - ``reg_rst_n`` alone six times in mid-traffic and mid-transfer, with bus noise; transfers restart at once.
     - Cut transfers are performed once or not at all, there is no false write, lines are delivered while the port is
       in reset.
     - R8, R13
   * - ``+test=resets_min +seed=6``
     - ``rst_n`` alone, ``reg_rst_n`` alone and both together, each 15 ns, started in each of 8 ``reg_clk`` cycles of
       a register transfer, from random traffic and register state.
     - No false write (of the transfer's or the bus noise's address), no hung ``reg_ack``, every reset clears what
       the specification says.
     - R8, R13
   * - ``+test=regs +seed=7``
     - Register writes in mid-traffic: saturating values, unused and unaligned addresses, ``STATUS`` clears during
       errors, ``DROPPED_RETURNS`` clears during drops, random slice enables and credit limits, and returns to slots
       of valid slices while nothing is outstanding or queued.
     - Register values, saturation, write-1-to-clear, counting, demand-only slices, and that the held lines are
       untouched by the dropped returns.
     - Registers
   * - ``+test=backpressure +seed=8``
     - Random ``nc_req_ready`` at 50% with 1 to 60 cycle returns and shared nodes; then the node cache at half rate
       with most pops missing.
     - Every request taken once, every tag returned once; no pending pop older than 1,000 cycles at half rate.
     - R1, R5
   * - ``+test=errors +seed=9``
     - Early pops (next cycle, and in the cycle of the previous line), early pop of an emptied stack, empty pops,
       pushes to full stacks with and without a same-cycle pop, pop and push of an empty ray; then random errors.
     - The outcome and ``STATUS`` bit of each error, and that the directed cases made exactly the intended errors.
     - Protocol errors, R14
   * - ``+test=cases +seed=10``
     - Directed cases, listed below.
     - As listed.
     - R2, R3, R4, R6, R12 to R15, pipeline model cases
   * - ``+test=test_mode +seed=1``
     - ``test_mode`` at 1 and ``scan_en`` at 0 from the first reset. ``rst_n`` released at five phases of a ``clk``
       cycle in test mode and in functional mode, then in each mode reads of ``SLICE_ENABLE``, ``CREDIT_LIMIT`` and
       ``SCAN_DISTANCE`` raised 0.5 ns after the release of a ``reg_rst_n``, and random traffic in test mode.
     - ``tu_push_ready`` and ``tu_pop_ready`` rise 4 or 5 edges after the release of ``rst_n`` in test mode and 6 or
       7 in functional mode, with ``nc_req_valid`` low until then. Each read raised at the release of ``reg_rst_n``
       returns the written value and is acknowledged 1 ``reg_clk`` cycle later than the same read in steady operation
       in test mode, and 3 cycles later in functional mode.
     - Resets in scan capture
   * - ``+test=latency``
     - C = 1, each ray alone in an idle block with the node cache ready: every ray of slice 0 and one ray of each
       line bank in the other slices pushes an entry, then a second one over it, and pops both. With prefetch off,
       the rays of slice 0 and two of each other slice push and pop an entry 1 to 5 cycles apart. Then, in each
       slice, four pops read banks A, A, B and B in successive cycles while lines of banks A, A, B and a third bank
       return with them.
     - Requests rise 11 edges after the push (free credit and takeover) and demands 10 edges after the pop, with no
       other request offered meanwhile, and the upper entry's pop finds its line. Beside the full write buffer, whose
       two waiting lines are of banks A and B, the bank-B pops keep the fixed latency, and the waiting lines are
       found afterwards.
     - Request latency, write buffer at full
   * - ``+test=bank_refill``
     - C = 4, D = 8, every line returned 1 cycle after its request: the 64 rays of slice 0 push four entries each
       while the slice's ``SLICE_ENABLE`` bit is cleared, and the bit is then set. Then each ray alone pops its top
       two entries and pushes two new ones, each push once the block is idle, and at the end the slice is drained.
     - The returned tags name every slot of the four line banks once. Each pop finds its line, and each new entry is
       requested 11 edges after its push, with no other request offered meanwhile, into a slot that holds no other
       line of the slice.
     - Request latency, line banks at full

The directed cases run in this order:

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - Push offered from a 15 ns ``rst_n`` on, and a pop of the same ray in the next cycle
     - The push is taken in the first ready cycle and its line delivered (R6).
   * - C = 4, D = 4: four entries pushed on every one of the 384 rays with their lines held, so that the sixteen rays
       of each line bank (ray bits 1 to 0) fill its 64 slots in every slice, then the lines returned and every entry
       popped
     - Every entry is requested within 1,000 cycles of its push, and every popped entry gets its own line.
   * - Scan candidate kept across a pop while demands hold the issue stage (pipeline model case, one slice, C = 1,
       D = 2, node cache stalled)
     - Both pops delivered with their own lines, one request for each node.
   * - Scan candidate read from a row that a pop had already removed (pipeline model case, C = 2, D = 2)
     - One request for the popped node, and the pop of the later push gets its own line.
   * - Pop and the return of its line at offsets -4 to +4 cycles (-1 to +1 twice), then demand pops with returns
       after 1 and 3 cycles
     - Offsets up to 0 are delivered after 6 edges, later ones after the return (R2).
   * - Pop that misses, then a push of the same ray 0 to 3 cycles later, with a requested and with a never-requested
       line
     - The pop gets its own entry and line, the pushed entry later gets its own (R3).
   * - Pop and push of one ray in one cycle, the pop finding its line
     - Delivered after 6 edges, the pushed entry later after 6 edges (R3).
   * - 14 pops waiting for held lines in one slice, and in two slices
     - All delivered once the lines return (R3).
   * - Demand at credit limit 1 and 2 while four returns and four deliveries of the same bank go through its write
       buffer, pop offsets -1 to +1 at C = 1 and 0 at C = 2
     - Every line is the popped entry's own (R4).
   * - Node cache stalled, six push-and-pop pairs in one slice, then new entries pushed at the same depth
     - Each pop gets its own line, the new entries are prefetched (R12).
   * - Two pops of one ray in successive cycles, the first finding its line and the first missing it
     - The second is an early pop in both (R14).
   * - C = 4, D = 4: a ray with four held lines pushes a fifth and pops it; then 24 pushes and pops on eight rays 5 to
       7 entries deep, each ray touched about every 160 cycles
     - Every pop is delivered after 6 edges (R15).
   * - ``reg_rst_n`` alone after 1, 2 and 3 transfers, with bus noise
     - No false register write (R13).
   * - First push after 150 idle cycles, and a pop and push of an empty ray in one cycle after idle
     - Delivered (R6).

The slice's own sign-off runs the testbench with ``+test=workload``, ``+test=latency`` and ``+test=bank_refill``, on
the slices inside the top. The top's runs leave out ``+test=bank_refill`` to keep within the bench time. Full load
never misses a line, so the workload run ends with directed cases of its own, which reach the slice's pending table,
demand queue, write buffer and slot lists. They run in this order, with 1,000 cycles as the delivery bound:

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - No ray resident, SRAM watch armed: returns to one slot of every bank of every slice
     - Dropped and counted, with no SRAM enable or clock edge (R10).
   * - One ray resident with its line returned, the block otherwise idle for 100 cycles, then its pop
     - Delivered after 6 edges.
   * - Eight pops in slice 1 (rays 5, 6, 7, 9, 10, 14, 20 and 37) waiting for requested lines, which return in the
       reverse order
     - Each pop gets its own entry and line (R3).
   * - Ray 26 of slice 2: a pop waits for its requested line and a push takes its place, whose line returns first
     - The waiting pop gets its own line, and the new entry's pop right after that delivery finds its line (R3).
   * - C = 4, D = 8: rays 11, 24, 27 and 32 of slice 3 pushed eight deep one entry at a time, the lines of depths 3 to
       5 held back
     - The held lines give way from the bottom up, and the pop of the top finds its line, to which the held line at
       depth 6, the only one below the top, gave way.
   * - Three returns into one bank's write buffer while four other rays of that bank are popped in successive cycles,
       the third return finding the buffer full: slice 0 rays 5, 9 and 13, slice 3 rays 46, 50 and 54, slice 4 rays 42,
       50 and 54, slice 1 rays 48, 52 and 56. The rays hold zero to three lines below the returning one, so that
       every line record passes through both buffer entries.
     - Every returned line is found by its pop once the buffer has written it out. Each of these rays is then pushed
       four deep, every entry is requested and returned within 400 cycles and every pop finds its line.
   * - Slice 5 with its ``SLICE_ENABLE`` bit cleared and the node cache stalled: six rays two deep, each popped, the
       first in the cycle after a push of the same ray
     - Delivered through demand requests once the node cache takes them, the first with the pushed entry from the
       stack's write register.
   * - C = 4, D = 4: every bank of slice 2 filled twice, four entries on each of its 64 rays with the lines held back,
       then returned and popped
     - In both fills every entry is requested within 1,000 cycles of its push and every pop gets its own line.
   * - C = 2, D = 8: ray 0 of slice 0 five deep with the lines of its top two entries held, the node cache stalled
       behind ten prefetches of bank 1, then C = 3, so that the lane of bank 0 offers the third entry and waits, and
       C = 1 before the node cache takes the requests. The same on ray 258 of slice 4 (bank 2, with the prefetches
       of bank 3) and C = 2 at the end.
     - The third entry is not requested, and a push to ray 12 (slice 4: ray 270) of the same lane is prefetched 11
       edges after it.
   * - C = 1, then C = 2 under a lane's offer of ray 64's lower entry, while the ray's pop of a new top waits behind
       two demands for the demand queue. One request leaves, the ray's demand takes the second credit and its line is
       held back.
     - A push to ray 76 of the same lane is requested within 400 cycles while the demand's line is held.
   * - C = 4, D = 4: rays 192 to 207 of slice 3 for 1,500 cycles, a pop and a push each with probability 0.7 a
       cycle, stacks at most 8 deep, 30% of the pushes to the ray popped in the same cycle, every line returned 9
       cycles after its request. The rays are four of each bank, so that a forced bank seldom stops a token.
     - Every pop is delivered at most 124 cycles after its line is back (after the return, or after the pop when the
       line was back first). Eight replay tokens, seven cycles apart, with the pipeline from the return to the
       slice's request and from the token to ``tu_line_valid`` give 68 cycles, and a second round of eight allows
       for tokens that a forced bank stops.
   * - Slice 0, then slice 5, every line returned 1 cycle after its request: one ray of each line bank (rays 52 to 55,
       372 to 375) pushes an entry whose line is returned and kept, so that the bank's first free slot is taken. Then
       a second ray of each bank (rays 56 to 59, 376 to 379) pushes an entry, and with the slice's ``SLICE_ENABLE`` bit
       cleared a third (rays 60 to 63, 380 to 383) pushes an entry and pops it in the next cycle.
     - Each second ray's entry is requested 11 edges after its push and each pop's demand 10 edges after the pop,
       with no other request offered meanwhile.

Running the testbench
---------------------

The testbench is built by Verilator (5.0 or later) from the project root, with the RTL first, then the macro models
and then the testbench. The includes of ``tb/npf_tb.sv`` are relative to the root::

    verilator --binary --timing -j 4 -Wno-fatal --top-module npf_tb -Mdir build/tb \
      rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv sim/*.sv \
      tb/npf_tb_pkg.sv tb/npf_model.sv tb/npf_node_cache.sv tb/npf_reg_driver.sv tb/npf_tb.sv
    build/tb/Vnpf_tb +test=workload +seed=1

The macro models refer to ``npf_tb_pkg``, so every build that uses them needs ``tb/npf_tb_pkg.sv``. ``+trace`` prints
every register transfer, request, return, push and pop.

The slice must work at every ``LANES`` value from 2 to 4. ``make bench-lanes`` runs the sign-off command's bench of
the top at ``LANES`` = 2 and 3 (``scripts/bench_lanes.sh``), each on a copy of the RTL under ``build/bench_lanes``
whose parameter default is changed, since the bench may not override parameters.

Power checks
------------

The standard-cell power budget (idle at most 15% and one slice at most 40% of full load, at TT on the routed netlist),
the SRAM clocks and enables (review finding R10) and the SRAM power for the IR analysis are measured on the routed
netlists with the testbench's own runs ``+test=workload``, ``+test=idle`` and ``+test=one_slice``. The top's netlist is
simulated with the slice's netlist for its six instances, the kit's cell models (RVT, with renamed copies for LVT and
SLVT) and the macro models of ``sim/``. Flip-flops start at random and memories and testbench variables at 0, so that no
net is unknown inside a window, and every run must still end with ``BENCH PASS``. The harness ``scripts/power_tb.sv``
holds ``npf_tb``, marks the windows below in the log and dumps the value changes of ``dut`` over them.

.. list-table::
   :header-rows: 1

   * - Run
     - Power window
     - SRAM windows
   * - ``workload``
     - the 1,000-cycle throughput window
     - the same
   * - ``idle``
     - the first armed spell of the SRAM watch: register traffic, bus noise and foreign returns with no ray resident
     - both armed spells
   * - ``one_slice``
     - from 500 cycles after the traffic starts, when the slice's rays have settled, until it stops (2,000 cycles)
     - the armed spell, from reset to the end of the run

The dump is reduced to SAIF over the power window (``scripts/power_activity.py``). It holds each pin's settled value
at every time step, so glitches inside a step are not counted. The router then reads the TT Liberty of all three Vt
and of both macros, both netlists linked as one design, the top's ``func`` constraints for port drivers and loads,
the top's SPEF, the slice's SPEF once for each instance (``read_spef -path``) and the SAIF (``read_saif``), and
reports the power of every cell (``scripts/power_report.tcl``). A run's standard-cell power is the sum over the
top's own cells and the cells of each slice instance, with the SRAM macros left out and reported on their own. The
check fails when a target is missed, when more than 5% of the pins have no activity of their own, or when the cells
do not add up to the report's total within 0.5%.

The SRAM checks read the same dumps. For every port of every macro they count the clock toggles, the chip enable
toggles (``ce_in``, ``ren_in``, ``wen_in``) and the time enabled or unknown in each SRAM window. In ``idle`` every
count must be 0. In ``one_slice`` they must be 0 outside the active slice named in the run's log, and the active
slice must show clock edges. An access is a rising clock edge with the chip enable high just before the edge, and
``we_in`` decides between read and write. At ``a`` accesses a cycle on each port, a macro takes
``P / n * sum(a + 0.05 * (1 - a))`` over its ``n`` ports, with ``P`` = 3.0 mW for ``fakeram7_64x256`` and 1.8 mW
for ``fakeregfile_128x64`` at one access a cycle on every port. More than one access a cycle, or none at full load,
fails the check. The largest instance of each macro gives its ``macro_mw`` for the IR analysis.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make power-ratios``
     - table of each run's window, top cells, each slice's cells, the sum, its ratio to full load, the target and the
       verdict, with the SRAM macros' Liberty power beside it
   * - ``make power-sram-enables``
     - table of the SRAM clock and enable counts by run, window and slice
   * - ``make power-sram-ir``
     - access rates and power by macro, ``build/power/sram_power.tsv`` (each instance) and
       ``build/power/sram_macro_mw.toml`` (``[power]`` settings for sign-off)
   * - ``make power-checks``
     - the three above
   * - ``make power-ratios-bad``
     - fails: the slice's own clock gate and the 64 ray record gates held open
       (``tests/cases/power_gates_open.sed``) in the idle run, against the good full load
   * - ``make power-sram-enables-bad``, ``make power-sram-ir-bad``
     - fail: small dumps of a two-slice top (``tests/cases/power_case_*``), with an SRAM enabled and clocked while
       idle, and at full load a port clocked twice a cycle and a macro never accessed

The inputs are ``build/npf/final.v``, ``build/npf/final.spef``, ``build/npf_slice/final.v`` and
``build/npf_slice/final.spef``. The checks never start the layout flow, and a missing input fails them.
``POWER_TOP_NETLIST``, ``POWER_TOP_SPEF``, ``POWER_SLICE_NETLIST`` and ``POWER_SLICE_SPEF`` point at other files, and
``POWER_DIR`` at another folder for the results (``build/power`` by default). While no routed top exists, the placed
top serves, with parasitics estimated from its placement (``make power-placed-top`` writes both to
``build/power/placed/``), together with a routed slice of an earlier RTL::

    make power-checks POWER_DIR=build/power/dev \
      POWER_TOP_NETLIST=build/power/placed/npf.v POWER_TOP_SPEF=build/power/placed/npf.spef \
      POWER_SLICE_NETLIST=SLICE.v POWER_SLICE_SPEF=SLICE.spef

The tables of such a run are headed as a development run with the files that it read. Its top has no clock tree
(each clock net drives its flip-flops directly), so its figures are estimates. The three runs take about 4
minutes on 4 threads. The full-load run is the largest: its dump is about 0.8 GB, and it takes about 1.5 GB of memory
in the simulator and 2.5 GB in the router.

What is not checked here
------------------------

The testbench sees only the ports, so the following are left to other checks: that no two slices drive the delivery
merge in one cycle, the clock gating ratio, the floorplan findings (R9, R11) and the power figures (R10, section Power checks). The full-load run keeps stacks at most
four deep, because deeper stacks with C = 4 need more than one request a cycle. Stacks deeper than C are covered by the
directed case above. The exact cycle of a register write, and so the same-cycle rules of ``STATUS`` and
``DROPPED_RETURNS``, cannot be seen at the ports: the checks accept any cycle of the transfer.
The count of ``DROPPED_RETURNS`` is not driven to its saturation at 0xFFFF, which would take 65,535 cycles.

The slice clock gate and the delivery stage's gates are checked on the RTL by two assertions of the design
(``slice_clock_stops`` and ``delivery_clock_stops``): the slice clock must stop once the slice has held no stack
entry or pending pop and seen no transfer for eight cycles, and the delivery gates must open only for a line in the
stage or a pop or token taken four cycles before. Netlist runs do not carry them. The bypass of the reset
synchronizers is simulated only in scan capture (``+test=test_mode``), and sign-off times its paths in the shift and
capture modes.

Some faults of the RTL change nothing that the specification fixes at the ports, so no port check can show them. An
enable of the slice clock gate, of a ray's record gate or of the delivery stage's gates that is wider than needed
costs only power, since the gated registers then load the values they hold. The two assertions above catch this for
the slice and delivery gates, but the mutant check reads the RTL without assertions. A lane's prefetch offer that is
dropped when it is not granted at once, and read again later, changes only the timing and order of requests under
contention, which the specification leaves free. A lane clock enable that a reset leaves clear still clears a
pick or an offer, which hold the enable open, but can leave the lane's round-robin pointer where it was, which changes
only the order of requests. The directed cases of a lane under a lowered credit limit run on three lanes, of slices 0,
1 and 4, so a lane of another slice that keeps its blocked offer is not reached at the top (survivor 5 of the top's
draw, in slice 5), since every lane of every slice would take about 24,000 cycles of the runs' 40 seconds. The choice
of a free line slot changes only the tag, but a bank's next free slot must be found again in time when the bank is
nearly full, which ``+test=bank_refill`` times. A takeover test that also counts a held line at the
candidate's own depth changes nothing, because a held line's depth is never a candidate. A reset lost on the register
front end's acknowledge sample is repeated by its synchronous clear while the ``clk`` domain is seen in reset, before
the sample is used, and a property check of the register front end with free inputs from a zero start found its
outputs unchanged (run record Mutants after the fixed-latency run, section Diagnosis).
