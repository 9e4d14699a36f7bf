Sign-off report excerpts
========================

Lines of the sign-off command's reports from the CI run on a clean clone of commit c150787
(bash .ci/run, empty home folder, 17 minutes, ``ci: 11 passed, 0 failed``).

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
