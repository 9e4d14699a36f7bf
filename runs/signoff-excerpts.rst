Sign-off report excerpts
========================

Slice, whole run on commit 3354bdb (slice-r15 layout, rebuilt identically), ``signoff run signoff/npf_slice.toml -j 8
--record``, 5,638 s. The func-mode audit at SS was stopped after 60 minutes, while a CI run on a clean clone shared
the machine; the same checks passed in the whole run of commit 9828e51 on the same layout. IR drop: 0.203% (VDD) and
0.177% (VSS) at clkbuf_leaf_1_clk. Slack: setup +3.922 ps (func and capture, SS), hold +3.65 ps (FF)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    6 of 6 items passed, 88 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  crossings    4 of 4 items passed, 232 s
   PASS  lvs          7 of 7 items passed, 504 s
   PASS  equiv        6 of 6 items passed, 550 s
   PASS  rtl          6 of 6 items passed, 642 s
   PASS  coverage     3 of 3 items passed, 830 s
   PASS  bench        4 of 4 items passed, 1186 s
   PASS  macros       11 of 11 items passed, 1572 s
   PASS  parasitics   3 of 3 items passed, 1802 s
   PASS  electrical   19 of 19 items passed, 1803 s
   PASS  slack        66 of 66 items passed, 1806 s
   PASS  corners      14 of 14 items passed, 1808 s
   PASS  power        3 of 3 items passed, 1916 s
   PASS  routing      6 of 6 items passed, 2150 s
   PASS  gatesim      2 of 2 items passed, 2332 s
   PASS  drc          3 of 3 items passed, 2734 s
   PASS  ir           2 of 2 items passed, 2784 s
   OPEN  mutants      1 of 2 items passed, 2954 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside); see /var/cache/npf-build/signoff/npf_slice/mutant
   ERROR sdc          0 of 1 items passed, 5638 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/npf-build/signoff/npf_slice/timing
   ERROR exceptions   0 of 1 items passed, 5638 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/npf-build/signoff/npf_slice/timing
   ERROR clocks       0 of 1 items passed, 5638 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/npf-build/signoff/npf_slice/timing
   ERROR constrained  0 of 1 items passed, 5638 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/npf-build/signoff/npf_slice/timing
   figures: bench_lines_per_kcycle=1000 bench_pop_to_line_cycles=6 synth_cells=54609 die_area_um2=37638 core_area_um2=37638 cell_area_um2=9767.3 wire_length_um=8.7672e+05 power_mw=9.6844 period_ns=0.833 setup_slack_ns=0.003922 hold_slack_ns=0.00365
   SIGNOFF FAIL npf_slice (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, whole run on the top-r13 layout before commit 87a6a50 (its report folder was lost with the
build folder, so no lines are quoted; the figures are as noted when it ran): 25 checks passed, with setup +0.3 ps at SS on the path from u_slice_0's
line data into the delivery merge, outputs +157 ps, hold +11.5 ps, IR drop 1.040% (VDD) and 0.971% (VSS), power
104 mW. gatesim failed on slice assertions at the first edge (answered by commit 87a6a50), exceptions on a missing
reason (answered by commit eadd891) and levels on the slice's failing report; mutants were open.

Earlier excerpts
----------------

From the CI run on a clean clone of commit 3354bdb (``ci: 26 passed, 0 failed``), top function checks::

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        14 of 14 items passed, 972 s
   PASS  coverage     3 of 3 items passed, 1065 s
   OPEN  mutants      1 of 2 items passed, 1648 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

From the CI run on a clean clone of commit c150787 (17 minutes, ``ci: 11 passed, 0 failed``).

Top, function checks::

   signoff 1.6d: npf (block, asap7); logs in build/signoff/npf.ci
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        14 of 14 items passed, 191 s
   OPEN  mutants      1 of 2 items passed, 497 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Slice, early check on the placed DEF (slice-r06)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 11 s
   PASS  constrained  26 of 26 items passed, 165 s
   PASS  exceptions   3 of 3 items passed, 165 s
   PASS  sdc          29 of 29 items passed, 166 s
   figures: timed_endpoints=62610 exceptions=11 excepted_endpoints=32

Top, early check on the placed DEF (top-r05)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 10 s
   PASS  constrained  26 of 26 items passed, 45 s
   PASS  exceptions   3 of 3 items passed, 45 s
   PASS  sdc          30 of 30 items passed, 46 s
   figures: timed_endpoints=50934 exceptions=19 excepted_endpoints=646 max_delays_ns=14.166
