Sign-off report excerpts
========================

Whole runs of the sign-off command, one at a time, on the final layouts of commit dde7c7f
(slice-r13, top-r10).

Slice, whole run (3,882 s, most of it in the constraint audits)::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        4 of 4 items passed
   FAIL  coverage     2 of 3 items passed
           fail branches: 85 % (at least 90), 153 of 180 covered
   PASS  electrical   19 of 19 items passed
   PASS  slack        66 of 66 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  gatesim      0 of 2 items passed
           fail synth/test=workload: fails from seed2: npf_request_fifo.sv:105: Assertion failed
   FAIL  mutants      1 of 2 items passed
           fail all: 40 % (at least 85), 12 of 30 caught
   PASS  power        3 of 3 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.605 % (at most 0.6), 4.23 mV at clkbuf_leaf_0__009872_ (158.166, 60.75)
           fail drop/VSS: 0.63943 % (at most 0.6), 4.48 mV at clkbuf_leaf_0__009872_ (158.166, 61.02)
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       15 of 15 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          29 of 29 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL npf_slice (not signed off): 23 passed; failed: coverage, mutants, gatesim, ir, record

With the M5 straps every 2.7 um (slice-r14), the IR check alone read 0.252% and 0.221%.

Earlier excerpts
----------------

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
