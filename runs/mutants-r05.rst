Mutants after the test-mode run (commit e7ac2f7)
================================================

The top's surviving mutant 18 drops ``test_mode`` at the bypass of the ``reg_rst_n`` synchronizer, so that the
register front end waits for the synchronizer in scan capture too. No run of the testbench raised ``test_mode``.

Fix
---

The interface specification (section Resets) now gives the release timing with ``test_mode`` at 1: the readies rise
4 or 5 ``clk`` cycles after the release of ``rst_n``, two fewer than in functional operation, and a register read
raised before the first ``reg_clk`` edge after the release of ``reg_rst_n`` is acknowledged one ``reg_clk`` cycle
later than the same read in steady operation, against three in functional operation. The first version of that
paragraph said two and four; the new run measured one and three for every read and seed, and the paragraph was
corrected after the count was traced through the front end (one of the two edges that see the ``clk`` domain running
is also the edge that samples ``reg_req``).

The run ``+test=test_mode`` checks both statements in both modes, at five release phases of ``rst_n``, and ends with
random traffic in test mode. On scratch copies of the RTL it fails as intended::

   u_reg_reset_sync with test_mode tied low:
   ERROR cycle 827: test mode: read after reg_rst_n acknowledged 3 reg_clk cycles later than in steady operation, expected 1
   u_reset_control with test_mode tied low:
   ERROR cycle 55: tu_push_ready rose 6 cycles after the release of rst_n, expected 4 or 5

Result
------

Top whole run on commit e7ac2f7 (``signoff run signoff/npf.toml -j 8 --record``), mutants with the same draw:

.. list-table::
   :header-rows: 1

   * - Level
     - Overall (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors (overall draw)
   * - ``npf``, before
     - 24
     - 17
     - 0, 7, 9, 16, 18, 29
   * - ``npf``, after
     - 25
     - 17
     - 0, 7, 9, 16, 29

The top's bench now has 11 runs, 30.1 s of simulation (``--only lock,design,bench``). The slice's draw and its
survivors (2, 5, 15, 20, 30) are unchanged; running each of them with every other testbench run by hand (45 runs)
caught none. Both levels stay one mutant under the overall bar.
