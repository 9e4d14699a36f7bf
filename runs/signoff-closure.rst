Closure run from an empty build folder
======================================

``make signoff`` ran once on a clean clone of commit 96952ec, with ``build/`` linked to an empty folder, so that both
levels were built from the RTL to GDS by ``make`` alone and the slice's report fed the top's ``levels`` check::

   git clone REPOSITORY clean && cd clean
   mkdir EMPTY && ln -s EMPTY build
   make signoff

It started at 10:22 UTC. Synthesis, placement and routing of both levels and the slice's views took 10 minutes, and
the slice's whole run about 65 minutes (its clock checks alone 3,730 s). The top's whole run was ended by the kernel
for lack of memory (``Out of memory: Killed process ... (python3) ... anon-rss:11618892kB``) after 762 s, because two
further DRC draws of the top ran beside it (runs/drc-seeds.rst). ``make signoff`` went on with the own checks and was
stopped by hand at 14:18 UTC, before the power checks and the repeated GDS streams, to land the session's work. It
did not end, so it gave no exit status.

Two earlier tries on commits d7140ab and 91101d8 were stopped by hand when the top's whole run read negative setup
slack (-26.7 ps and -2.2 ps, runs/top-r14.rst); their slice runs had passed.

Layouts
-------

SHA-256 of each level's final files, against the layouts of the previous sign-off (slice-r15 and top-r13, build of
commit fab6a9b):

.. list-table::
   :header-rows: 1

   * - File
     - This run
     - Before
   * - ``npf_slice/final.def``
     - ``7a0f31df7cda887040d541eea341758694b3013bb91ede60e5b92c50f50165e1``
     - identical
   * - ``npf_slice/final.v``
     - ``406335b8bd7c5dbf4533ad374130611709b2201b2b6029636673ff983ddedf13``
     - identical
   * - ``npf_slice/final.spef``
     - ``5037cf16f264553b3058ce9325b34a478fff4cd8b743c4d085170ce484a1628d``
     - identical
   * - ``npf/final.def``
     - ``7376c0f84441c1d5a3d3b483fc2d4c4385a98d07d4396a4bdab48d2613384d05``
     - ``9c580e6b757b751d274ddf2c36908fe85e7038565ff22b36bfb3aee83d8afc98``
   * - ``npf/final.v``
     - ``96275ed44e56e0e85ea7d0c21a06b48c5a4bccb915241d7fbbd9543507fd82cb``
     - ``caadff059baafc729992e978ccf71dcb36c5484cb4e2474211d132c7744ca131``
   * - ``npf/final.spef``
     - ``93699ca6c59e691c3f3b0a9164b5d67e2c49585bbd2b1a24887f8d4e2e4fe43d``
     - ``4252a7bf4f50c611b3e395c1657b9489f20fc6caabd56c7816185485299f81d9``

The slice is slice-r15 again, byte for byte, in each of the three clean builds of this session. The top differs
because it is a new layout, top-r16: the grid gained M7 straps and wider M8 and M9 straps for the workload IR drop,
and the routed repair aims at a setup margin (runs/top-r14.rst). top-r16 built in a scratch folder first, and the
closure run gave the same DEF, netlist, SPEF and GDS byte for byte.

The GDS is now written with its library and structure times cleared. ``make gds-repeat-LEVEL`` streams each final
database a second time and compares. It did not run in this call, which was stopped before it. Before the change, the same check failed at byte 11 (the library's
write time) on both levels. The slice's GDS of this run equals the previous build's slice GDS once that file's times
are cleared.

Sign-off
--------

Slice, whole run::

   PASS  slack        66 of 66 items passed, 318 s
   PASS  ir           2 of 2 items passed, 1538 s
   PASS  clocks       15 of 15 items passed, 3730 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS npf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the previous whole runs of slice-r15: setup +3.922 ps, hold +4.196 ps (SS) and +3.65 ps
(FF), IR drop 0.203%, die 37,638 um2 against the goal of at most 37,640 um2.

Top, whole run, ended by the kernel; the checks that had passed::

   PASS  lock, size, structure, placement, design, crossings, equiv, grid, parasitics, electrical,
         slack (66 of 66), corners, bench, macros, rtl, power, coverage
   /bin/bash: line 6: 21034 Killed                  signoff run signoff/npf.toml -j 10 --out build/signoff/npf

The top's slack, read alone on the scratch build of the same layout (``--only slack``): setup +18.564 ps, hold
+3.569 ps.

Own checks
----------

::

   PASS setup: worst setup slack 1.2 ps at the slow corner                (route-check-npf_slice)
   PASS hold: worst hold slack 5.2 ps at the fast corner
   FAIL setup: worst setup slack -20.7 ps at the slow corner              (route-check-npf)
   PASS hold: worst hold slack 2.7 ps at the fast corner
   check_floorplan npf_slice: pass
   check_floorplan npf: pass
   corner     setup ps  setup tns    hold ps   hold tns                   (flat-timing)
   slow            1.2        0.0      -12.6      -24.9
   fast          197.5        0.0        1.6        0.0
   scan shift npf_slice: 8 of 8 chains pass
   scan shift npf: 56 of 56 chains pass
   xcheck npf: 710 clk cycles checked after reset, 0 unknown outputs, 1 requests, 1 line delivered
   equivalence: both final netlists equal to the RTL, exit 0              (equivalence-npf_slice, -npf)

The two misses stand in ``signoff/pending``. The flow's own timing of the routed top reads -20.7 ps of setup where the
routed repair ended at +18.5 ps and sign-off's slack check at +18.6 ps, so the final timing step and the repair read
the layout differently; flat timing finds -12.6 ps of hold at SS that neither level shows alone. Neither was traced in
this session. The power checks, the workload IR check and the repeated GDS streams did not run in this call. On the
scratch build of the same top layout the power ratios passed (idle 10.0%, one slice 26.9%) and the workload IR check
gave 2.29% (VDD) and 2.05% (VSS) for both levels at 1.25 times full load (runs/top-r14.rst); its summary could not be
written there, since it needs both sign-off reports, and it failed for that reason as it must.
