Sign-off report excerpts
========================

Release 1.1 (slice-r21, top-r24)
--------------------------------

``make signoff SIGNOFF_OPTIONS=--release`` on a clean clone of commit abfc81e with an empty build folder, 26 December,
175 minutes (runs/release-1.1.rst). The slice's release run::

   PASS  bench        6 of 6 items passed, 1352 s
   PASS  drc          3 of 3 items passed, 2695 s
   PASS  clocks       15 of 15 items passed, 2886 s
   PASS  mutants      2 of 2 items passed, 3103 s
   PASS  coverage     3 of 3 items passed, 3413 s
   SIGNOFF PASS npf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures: setup +15.017 ps, hold +13.412 ps (FF), 8.48 mW, IR drop 0.195%, mutants 26 of 30 overall and 17 of 20 in
control, coverage 100% of lines and branches. The top's release run::

   PASS  bench        16 of 16 items passed, 2254 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 3718 s
   PASS  drc          3 of 3 items passed, 5553 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS npf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures: setup +37.502 ps, hold +11.895 ps (FF), 62.89 mW, IR drop 0.561%, mutants 26 of 30 overall and 16 of 20 in
control, coverage 99.8% of lines and 99.7% of branches, DRC 0 judged markers.

Sign-off after the slice repairs (slice-r21, top-r24)
-----------------------------------------------------

``make signoff SIGNOFF_OPTIONS=--record`` on a clean clone of commit bb005b5 with an empty build folder, 25 December,
144 minutes (runs/repairs-r02.rst). The slice's whole run::

   PASS  bench        6 of 6 items passed, 2306 s
   PASS  clocks       15 of 15 items passed, 2458 s
   PASS  drc          3 of 3 items passed, 2780 s
   PASS  mutants      2 of 2 items passed, 2950 s
   PASS  ir           2 of 2 items passed, 3082 s
   SIGNOFF PASS npf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures: setup +15.017 ps, hold +13.412 ps (FF), 8.48 mW, IR drop 0.195%, port-register skew 18.8 ps, mutants 26 of
30 overall and 17 of 20 in control, coverage 100% of lines and branches. The top's whole run::

   PASS  bench        16 of 16 items passed, 1568 s
   PASS  ir           2 of 2 items passed, 2133 s
   PASS  mutants      2 of 2 items passed, 2923 s
   PASS  drc          3 of 3 items passed, 4173 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS npf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures: setup +37.502 ps, hold +11.895 ps (FF), 62.89 mW, IR drop 0.561%, port-register skew 19.5 ps, mutants 26 of
30 overall and 16 of 20 in control, coverage 99.8% of lines and 99.7% of branches, DRC 0 judged markers. The bench's
twelve runs took 30.7 s together.

Slice repairs, first call (slice-r21, top-r24)
----------------------------------------------

``make signoff SIGNOFF_OPTIONS=--record`` on a clean clone of commit a619b06 with an empty build folder, 25 December.
The slice's whole run::

   PASS  slack        66 of 66 items passed, 514 s
   PASS  coverage     3 of 3 items passed, 1589 s
   PASS  drc          3 of 3 items passed, 2608 s
   FAIL  mutants      1 of 2 items passed, 2880 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  ir           2 of 2 items passed, 2886 s
   PASS  clocks       15 of 15 items passed, 4031 s
   SIGNOFF FAIL npf_slice (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +15.017 ps, hold +13.412 ps (FF), 8.46 mW, IR drop 0.194%, port-register skew 18.8 ps, utilisation
60.25%, 55,151 synthesized cells. The top's run in that call was killed for lack of memory (runs/repairs-r01.rst)
and was repeated alone on the same build at commit c29b5fb::

   PASS  slack        66 of 66 items passed, 375 s
   PASS  ir           2 of 2 items passed, 1676 s
   PASS  mutants      2 of 2 items passed, 2495 s
   PASS  drc          3 of 3 items passed, 4422 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail npf_slice: build/signoff/npf_slice/report.json says FAIL
   SIGNOFF FAIL npf (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +37.502 ps, hold +11.895 ps (FF), 62.75 mW, IR drop 0.561%, port-register skew 19.5 ps, mutants 26 of
30 overall and 16 of 20 in control, coverage 99.8% of lines and 99.7% of branches, DRC 0 judged markers in 632 of
3,160 windows. The bench's runs took 35.9 s together.

Release 1.1 layouts (slice-r19, top-r22)
----------------------------------------

Whole runs of each level on main's build, one after the other, each with ``--record`` (a release run cannot write the
record), 25 December: ``signoff run signoff/npf_slice.toml -j 12 --record`` on slice-r19 (DEF ``1e2e7b794581``), then
``signoff run signoff/npf.toml -j 12 --record`` on top-r22 (DEF ``f3f9efff50ac``), which took the slice's power from
the slice's run::

   PASS  slack        66 of 66 items passed, 290 s
   PASS  drc          3 of 3 items passed, 1083 s
           note: the deck ran on 78 of the die's 390 windows; --seed draws others
           note: 61465 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1371 s
   PASS  clocks       15 of 15 items passed, 2253 s
   SIGNOFF PASS npf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  slack        66 of 66 items passed, 231 s
   PASS  clocks       24 of 24 items passed, 662 s
   PASS  power        4 of 4 items passed, 696 s
   PASS  ir           2 of 2 items passed, 1116 s
   PASS  drc          3 of 3 items passed, 3274 s
           note: the deck ran on 632 of the die's 3160 windows; --seed draws others
           note: 361410 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS npf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures: slice setup +12.067 ps, hold +12.756 ps, 9.38 mW, IR drop 0.142%, port-register skew 20.6 ps, utilisation
59.88%; top setup +5.193 ps, hold +13.468 ps (FF, ``u_return_path.rsp_valid[3]`` into a request queue), 69.50 mW,
IR drop 0.512%, port-register skew 17.5 ps. The top's first whole run, on top-r21, failed removal in shift mode
(runs/clock-r01.rst, section Sign-off), and was stopped before its DRC.

Release 1.0
-----------

``make signoff`` as one call on commit c9b6cb5, on the build folder of the runs below (every layout stage up to
date, so nothing was rebuilt), 04:19 to 06:52 UTC on one machine, exit status 0. It ran the slice's whole sign-off
run, the top's whole run and then the project's own checks, each at 10 jobs where it takes a count. Both runs ended in
SIGNOFF PASS with the figures of the runs below, and their ``record`` check found every main figure within 2% of
``runs/signoff.csv``::

   PASS  sdc          29 of 29 items passed, 4575 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS npf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   PASS  mutants      2 of 2 items passed, 2274 s
   PASS  drc          3 of 3 items passed, 4033 s
           note: the deck ran on 632 of the die's 3160 windows; --seed draws others
           note: 306362 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS npf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks that followed, in the order of the target::

   PASS setup: worst setup slack 1.2 ps at the slow corner          (route-check-npf_slice)
   PASS hold: worst hold slack 5.2 ps at the fast corner
   PASS setup: worst setup slack 3.3 ps at the slow corner          (route-check-npf)
   PASS hold: worst hold slack 13.6 ps at the fast corner
   check_floorplan npf_slice: pass
   check_floorplan npf: pass
   corner     setup ps  setup tns    hold ps   hold tns             (flat-timing)
   slow            1.2        0.0       23.0        0.0
   fast          168.5        0.0       13.6        0.0
   scan shift npf: 56 of 56 chains pass
   xcheck npf: 710 clk cycles checked after reset, 0 unknown outputs, 1 requests, 1 line delivered
   equivalence: both final netlists equal to the RTL, exit 0       (equivalence-npf_slice, -npf)
   idle      ... 8.587  0.103   0.15 pass                           (power-ratios)
   one_slice ... 22.292  0.268   0.40 pass
   power ratios: pass
   sram enables: pass
   sram power: pass

``make handoff`` then passed its report check on both reports and collected 41 files into ``build/handoff``.

Top, whole run on commit 23b15fb (top-r13 layout rebuilt on 7cb3247, whose DEF, netlist and SPEF are byte-identical
to the build below; its GDS differs only in the write time that it carries), ``signoff run signoff/npf.toml -j 14
--record``, 2,721 s. The run was repeated because the hand-off refuses a report whose input files have changed. Every
figure, and ``runs/signoff.csv``, is unchanged: setup +0.303 ps, hold +35.16 ps (SS) and +11.52 ps (FF), IR drop
0.675%, 71.467 mW. The 12 testbench runs took 25.3 s of simulation. The mutant draw and its survivors are those of
the run below. The control draw's survivors are 91 and 92 (a ray record's clock enable held open, power only) and 93
(another free line slot chosen, which changes only the tag); the verification plan's section What is not checked here
names both kinds::

   PASS  mutants      2 of 2 items passed, 1538 s
           note: survivor 91 (control): rtl/slice/npf_slice_rays.sv:186: u_slice_3.u_lines.buffer_valid[1] stuck at 1 ...
           note: survivor 92 (control): rtl/slice/npf_slice_rays.sv:305: u_slice_0.u_rays.g_ray[32].buffer_here stuck at 1 ...
           note: survivor 93 (control): rtl/slice/npf_slice_pkg.sv:31: 'any[2 * i] || any[2 * i + 1]' inverted ...
   PASS  drc          3 of 3 items passed, 2721 s
           note: the deck ran on 632 of the die's 3160 windows; --seed draws others
           note: 306362 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_lines_per_kcycle=1000 bench_pop_to_line_cycles=6 synth_cells=14860 die_area_um2=3.1155e+05 core_area_um2=1.9435e+05 cell_area_um2=6192 wire_length_um=1.4618e+06 power_mw=71.467 period_ns=0.833 setup_slack_ns=0.000303 hold_slack_ns=0.011522 timed_endpoints=51024 exceptions=20 excepted_endpoints=742 max_delays_ns=14.166
   SIGNOFF PASS npf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 25 earlier checks of that run (lock to lvs) passed as well.

Top, whole run on commit 87dd4c0 (top-r13 layout, rebuilt on a new machine from a clean build folder, and the slice
report of the slice's whole run below), ``signoff run signoff/npf.toml -j 14 --record``, 2,564 s. Figures equal those
of the whole run on e7ac2f7: setup +0.303 ps, hold +35.16 ps (SS) and +11.52 ps (FF), IR drop 0.675%, 71.467 mW of
which 58.106 mW are the six slices. The 12 testbench runs took 24.7 s of simulation. DRC ran the sign-off deck on
632 of the die's 3,160 windows, as the command draws them::

   PASS  bench        16 of 16 items passed, 468 s
   PASS  gatesim      24 of 24 items passed, 524 s
   PASS  power        4 of 4 items passed, 561 s
   PASS  sdc          30 of 30 items passed, 630 s
   PASS  coverage     3 of 3 items passed, 641 s
   PASS  routing      6 of 6 items passed, 729 s
   PASS  ir           2 of 2 items passed, 892 s
   PASS  lvs          7 of 7 items passed, 970 s
   PASS  mutants      2 of 2 items passed, 1446 s
   PASS  drc          3 of 3 items passed, 2564 s
           note: the deck ran on 632 of the die's 3160 windows; --seed draws others
           note: 306362 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_lines_per_kcycle=1000 bench_pop_to_line_cycles=6 synth_cells=14860 die_area_um2=3.1155e+05 core_area_um2=1.9435e+05 cell_area_um2=6192 wire_length_um=1.4618e+06 power_mw=71.467 period_ns=0.833 setup_slack_ns=0.000303 hold_slack_ns=0.011522 timed_endpoints=51024 exceptions=20 excepted_endpoints=742 max_delays_ns=14.166
   SIGNOFF PASS npf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The earlier checks of that run (lock to clocks) passed as well.

Slice, whole run on commit 87dd4c0 (slice-r15 layout, rebuilt on a new machine from a clean build folder),
``signoff run signoff/npf_slice.toml -j 8 --record``, about 3,800 s, beside the top's partial runs below. Slack,
IR drop and power equal those of the run on commit 118f53e below (setup +3.922 ps, hold +4.196 ps at SS and +3.65 ps
at FF, IR 0.203%, 9.684 mW), and ``runs/signoff.csv`` did not change. The testbench's runs for the slice are now
``+test=workload`` and ``+test=latency`` (6.4 s of simulation)::

   PASS  bench        5 of 5 items passed, 969 s
   PASS  routing      6 of 6 items passed, 1323 s
   PASS  gatesim      4 of 4 items passed, 1395 s
   PASS  power        3 of 3 items passed, 1433 s
   PASS  drc          3 of 3 items passed, 1691 s
   PASS  ir           2 of 2 items passed, 1736 s
   PASS  mutants      2 of 2 items passed, 1916 s
   PASS  constrained  26 of 26 items passed, 3776 s
   PASS  exceptions   3 of 3 items passed, 3776 s
   PASS  clocks       15 of 15 items passed, 3776 s
   PASS  sdc          29 of 29 items passed, 3776 s
   figures: bench_lines_per_kcycle=1000 bench_pop_to_line_cycles=6 synth_cells=54609 die_area_um2=37638 core_area_um2=37638 cell_area_um2=9767.3 wire_length_um=8.7672e+05 power_mw=9.6844 period_ns=0.833 setup_slack_ns=0.003922 hold_slack_ns=0.00365 timed_endpoints=54963 exceptions=11 excepted_endpoints=32
   SIGNOFF PASS npf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The earlier checks of that run (lock to equiv) passed as well, all 27 with no note of a miss.

Top, function checks on commit 87dd4c0, ``signoff run signoff/npf.toml --only lock,design,bench,coverage,mutants,gatesim
-j 5``. The 12 testbench runs took 25.4 s of simulation::

   PASS  bench        16 of 16 items passed, 480 s
   PASS  coverage     3 of 3 items passed, 553 s
   PASS  gatesim      24 of 24 items passed, 731 s
   PASS  mutants      2 of 2 items passed, 1172 s
   SIGNOFF PARTIAL npf (not signed off): 6 passed; not run: size, equiv, ...

Top, layout checks on commit 87dd4c0, ``--only`` all but ``design``, ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``drc`` and ``levels``, ``-j 4``. Setup +0.303 ps and hold +11.522 ps (FF), as in the whole run on
e7ac2f7. ``goals`` was asked for in error and could not read the bench figures that this run did not make::

   PASS  slack        66 of 66 items passed, 453 s
   PASS  lvs          7 of 7 items passed, 734 s
   PASS  power        4 of 4 items passed, 777 s
   PASS  routing      6 of 6 items passed, 882 s
   PASS  clocks       24 of 24 items passed, 998 s
   PASS  sdc          30 of 30 items passed, 1000 s
   PASS  ir           2 of 2 items passed, 1110 s
   ERROR goals        0 of 2 items passed, 0 s
   figures: synth_cells=14860 ... power_mw=13.361 period_ns=0.833 setup_slack_ns=0.000303 hold_slack_ns=0.011522 ...

That run found no slice report (the slice's whole run had emptied its folder), and its power (13.361 mW) and IR drop
(0.540%) leave the slices out (``macro_power_mw`` 0). The top's whole run on e7ac2f7 gave 71.467 mW, which equals
13.361 mW plus six times the slice report's 9.684 mW, so the top's power figure takes each slice's power from the
slice's report. The 104 mW of an earlier top run, noted below, would follow from a slice report of about 15 mW; that
report is lost, so this is not confirmed.

Slice, whole run on commit 118f53e (slice-r15 layout), ``signoff run signoff/npf_slice.toml -j 8 --record``, 8,612 s,
sharing the machine with testbench builds and a 40-minute ``--only exceptions`` run of the top. The testbench files
were being changed in the working tree while this run read them (the ``test_mode`` run, committed as e7ac2f7); the
slice's own runs use ``+test=workload`` alone, which that change does not alter. The three constraint audits at SS
(func, shift, capture) each ran for about two hours at one thread, within the time-out of ``patience = 5`` that this
commit set. IR drop: 0.203% (VDD) and 0.177% (VSS) at clkbuf_leaf_1_clk. Slack: setup +3.922 ps (func and capture,
SS), hold +4.196 ps (SS) and +3.65 ps (FF)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    6 of 6 items passed, 86 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  design       14 of 14 items passed, 141 s
   PASS  crossings    4 of 4 items passed, 241 s
   PASS  lvs          7 of 7 items passed, 544 s
   PASS  rtl          6 of 6 items passed, 685 s
   PASS  macros       11 of 11 items passed, 855 s
   PASS  coverage     3 of 3 items passed, 974 s
   PASS  bench        4 of 4 items passed, 1050 s
   PASS  equiv        6 of 6 items passed, 1286 s
   PASS  parasitics   3 of 3 items passed, 1300 s
   PASS  electrical   19 of 19 items passed, 1300 s
   PASS  slack        66 of 66 items passed, 1304 s
   PASS  corners      14 of 14 items passed, 1305 s
   PASS  gatesim      2 of 2 items passed, 2084 s
   PASS  power        3 of 3 items passed, 2510 s
   PASS  routing      6 of 6 items passed, 2521 s
   PASS  ir           2 of 2 items passed, 2948 s
   PASS  drc          3 of 3 items passed, 3068 s
   OPEN  mutants      1 of 2 items passed, 3279 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  exceptions   3 of 3 items passed, 8610 s
   PASS  constrained  26 of 26 items passed, 8610 s
   PASS  clocks       15 of 15 items passed, 8610 s
   PASS  sdc          29 of 29 items passed, 8612 s
   figures: bench_lines_per_kcycle=1000 bench_pop_to_line_cycles=6 synth_cells=54609 die_area_um2=37638 core_area_um2=37638 cell_area_um2=9767.3 wire_length_um=8.7672e+05 power_mw=9.6844 period_ns=0.833 setup_slack_ns=0.003922 hold_slack_ns=0.00365 timed_endpoints=54963 exceptions=11 excepted_endpoints=32
   SIGNOFF OPEN npf_slice (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The previous whole run of the same layout (commit 3354bdb, 5,638 s, while a CI run shared the machine) passed the
same 22 layout and function checks with the same figures and stopped its func-mode audit at SS after 60 minutes.

Top, whole run on commit e7ac2f7 (top-r13 layout, slice-r15 views), ``signoff run signoff/npf.toml -j 8 --record``,
9,070 s, after the slice's whole run above. Slack: setup +0.303 ps at SS (u_slice_0's line data into the delivery
merge), hold +35.2 ps (SS) and +11.5 ps (FF). IR drop at the bumps: 0.675% (VDD, at u_slice_5) and 0.634% (VSS, at
u_slice_1). The testbench's 11 runs took 44.4 s of simulation while the mutant runs shared the machine. ``levels``
is open because the slice's report is open on its mutants::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    6 of 6 items passed, 80 s
   PASS  placement    4 of 4 items passed, 126 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  crossings    11 of 11 items passed, 351 s
   PASS  grid         7 of 7 items passed, 487 s
   PASS  parasitics   3 of 3 items passed, 541 s
   PASS  electrical   19 of 19 items passed, 543 s
   PASS  slack        66 of 66 items passed, 548 s
   PASS  corners      14 of 14 items passed, 553 s
   PASS  rtl          6 of 6 items passed, 1334 s
   PASS  macros       7 of 7 items passed, 1440 s
   PASS  coverage     3 of 3 items passed, 1591 s
   PASS  clocks       24 of 24 items passed, 1606 s
   PASS  exceptions   3 of 3 items passed, 1606 s
   PASS  constrained  26 of 26 items passed, 1607 s
   PASS  sdc          30 of 30 items passed, 1623 s
   PASS  power        4 of 4 items passed, 1717 s
   PASS  bench        15 of 15 items passed, 1820 s
   PASS  gatesim      22 of 22 items passed, 1926 s
   PASS  lvs          7 of 7 items passed, 2384 s
   PASS  routing      6 of 6 items passed, 2455 s
   PASS  ir           2 of 2 items passed, 2524 s
   OPEN  mutants      1 of 2 items passed, 3928 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 9070 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail npf_slice: build/signoff/npf_slice/report.json says OPEN
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_lines_per_kcycle=1000 bench_pop_to_line_cycles=6 synth_cells=14860 die_area_um2=3.1155e+05 core_area_um2=1.9435e+05 cell_area_um2=6192 wire_length_um=1.4618e+06 power_mw=71.467 period_ns=0.833 setup_slack_ns=0.000303 hold_slack_ns=0.011522 timed_endpoints=51024 exceptions=20 excepted_endpoints=742 max_delays_ns=14.166
   SIGNOFF OPEN npf (not signed off): 27 passed; open: mutants, levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's previous whole run (top-r13 layout, before commit 87a6a50, report folder lost with the build folder) had
failed gatesim, exceptions and levels. Here gatesim and exceptions pass, and levels is open rather than failed. That run noted 104 mW and an IR drop of 1.040%
(VDD) and 0.971% (VSS), against 71.5 mW and 0.675% and 0.634% here on the same layout. The cause of the difference
was not traced; the figures of this run are the ones quoted.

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
