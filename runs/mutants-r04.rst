Mutants after the slice reset ports (commit 87a6a50)
====================================================

Adding ``rst_n`` to the slice units' assertions changed the text of their port lists, and the sign-off command
drew a new set of mutants over the top (``signoff run signoff/npf.toml --only mutants``, 1,143 s at 6 jobs). The
slice's own draw did not move (``signoff run signoff/npf_slice.toml --only mutants``, 523 s at 8 jobs).

.. list-table::
   :header-rows: 1

   * - Level
     - Overall (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors (overall draw)
   * - ``npf``
     - 24
     - 17
     - 0, 7, 9, 16, 18, 29
   * - ``npf_slice``
     - 25
     - 17
     - 2, 5, 15, 20, 30

Top survivors, from ``mutants/mutants.csv``::

   0   npf_slice_lines.sv:124: u_slice_3.u_lines.older inverted as the condition of 'buffer_bank[older]'
   7   npf_slice_lane.sv:238: u_slice_5.g_lane[2].u_lane.pick_valid inverted in 'pick_valid || offer_valid'
   9   npf_slice_pending.sv:192: u_slice_2.u_pending.busy stuck at 1
   16  npf_reg_front.sv:82: u_reg_front.acknowledge_prev is never reset
   18  npf_reset_sync.sv:23: test_mode stuck at 0 at pin A1 of u_reg_reset_sync.u_bypass
   29  npf.sv:318: 'replay_select != 6'd0' stuck at 1 in 'pop_valid || (replay_select != 6'd0)'
   note: survivors were not tried for differences that no output uses: the design is too large

Diagnosis
---------

Mutants 7 and 9 keep the slice clock gate open and mutant 29 keeps the delivery stage's gates open. The gated
registers then load the values they already hold, or zeros, so no port and no SRAM pin changes. The command replaces
such a mutant when its proof shows that no output changes, but it did not try the proof on a design of this size.
Mutant 0 needs waiting lines of two banks in the write buffer at once, which the write buffer never holds. Mutant 16
is repeated by the flip-flop's synchronous load during the reset, which lasts at least three ``reg_clk`` edges.
Mutant 18 shows only with ``test_mode`` high, where the release of ``reg_rst_n`` bypasses its synchronizer; no run
of the testbench raises ``test_mode``, which is a gap in the testbench.

Assertions added
----------------

Two assertions state the gating that the power figures rest on: ``slice_clock_stops`` (the slice clock is stopped
once the slice has held no stack entry or pending pop and has seen no transfer for eight cycles) and
``delivery_clock_stops`` (the delivery stage's gates open only for a line in the stage or a pop or token taken four
cycles before). The command reads its mutants without assertions, so they do not change its count. On the RTL they
pass on all ten runs (``--only bench``, 394 s). Each of the three faults was applied by hand to a scratch copy of
the RTL and run with the idle test::

   mutant 7   Assertion failed in npf_tb.dut.u_slice_0.slice_clock_stops
   mutant 9   Assertion failed in npf_tb.dut.u_slice_0.slice_clock_stops
   mutant 29  Assertion failed in npf_tb.dut.delivery_clock_stops

Mutant 7 was applied to every lane of every slice in that trial, not only to lane 2 of slice 5. Both netlists
synthesized from the changed RTL are byte-identical to the previous ones, so no layout changed.

What stays open
---------------

Both levels stay under the overall bar. No test has been added for mutant 18, and the slice's survivors change only
the timing and order of requests, or the tag, which the specification leaves free.
