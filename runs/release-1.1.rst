Release run of slice-r21 and top-r24
====================================

``make signoff`` ran with release runs at both levels on a clean clone of commit abfc81e, with ``build/`` linked to an
empty folder::

   git clone REPOSITORY npf-release && cd npf-release
   ln -s EMPTY build
   make signoff SIGNOFF_OPTIONS=--release

The clone stood beside the project's other trees, so the ``lock`` check had the locked limits to compare with. It
started at 02:44 UTC on 26 December and ended at 05:39 UTC with exit status 0, after 2 h 55 min (peak resident memory
18.2 GB). Since commit bb005b5, whose sign-off call built the same layouts, only documents, records and the protocol
models have changed, and none of them is an input of the build.

Layouts
-------

SHA-256 of each level's final files. Every file is the same as in the sign-off call on commit bb005b5
(runs/repairs-r02.rst).

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``npf_slice/final.def``
     - ``566ce0be11c4d7114b19a321d3b895369283ec2d7be97ef409478e524ea6316e``
   * - ``npf_slice/final.v``
     - ``2ef0196227fdd152a088a80a090785f2f4344db52ab52ff3333978586cecb0b3``
   * - ``npf_slice/final.spef``
     - ``c6bdbb8b618a36ab73ce14169c49be84a1e906f475ac5e0c93b2dc97ae23dfda``
   * - ``npf_slice/final.gds``
     - ``65dc765efbc8bcdc2728a184926344ae53c483ba13a43e4da47f7cf70084fa50``
   * - ``npf/final.def``
     - ``6340b8ff2b6b29c9fabf61eb8e50316cf332b0e28f2668a6735dcb1a9b44c543``
   * - ``npf/final.v``
     - ``4daef7b33d3f6b25113bd312ab0810d8641bfd8f88abc379cdc67571a4f63396``
   * - ``npf/final.spef``
     - ``9827301f2efa03852fa951847a540b1870f91541b0ce0c2fa1bb2737c929afbd``
   * - ``npf/final.gds``
     - ``8a61b5b4fd478f940be59376cdfc666bed3acc520d2737c2625d09674316680a``

Sign-off
--------

Slice, release run, the longest checks::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        6 of 6 items passed, 1352 s
   PASS  drc          3 of 3 items passed, 2695 s
   PASS  clocks       15 of 15 items passed, 2886 s
   PASS  mutants      2 of 2 items passed, 3103 s
   PASS  ir           2 of 2 items passed, 3140 s
   PASS  coverage     3 of 3 items passed, 3413 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS npf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures: setup +15.017 ps, hold +13.412 ps (FF), 8.48 mW, IR drop 0.195%, mutants 26 of 30 and 17 of 20 in control,
coverage 100% of lines and branches, utilization 60.25%, 71,760 placed cells. The bench's three runs took 14.6 s.

Top, release run::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 2254 s
   PASS  ir           2 of 2 items passed, 2619 s
   PASS  mutants      2 of 2 items passed, 3718 s
   PASS  drc          3 of 3 items passed, 5553 s
           note: the deck ran on 632 of the die's 3160 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS npf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures: setup +37.502 ps, hold +11.895 ps (FF), 62.89 mW, IR drop 0.561%, mutants 26 of 30 and 16 of 20 in
control, coverage 99.8% of lines and 99.7% of branches, 0 judged DRC markers. Both reports carry ``release: true``.

The bench check noted that the top's twelve runs took 41 s in all, over the 40 s past which the command's gate-level
simulation and mutants slow down. The same runs took 30.7 s in the call on commit bb005b5, where the command also ran its
checks side by side. The cause of the difference was not traced. The note is not a failed item.

Own checks
----------

Every own check passed::

   PASS setup: worst setup slack 12.2 ps at the slow corner          (route-check-npf_slice)
   PASS hold: worst hold slack 28.5 ps at the slow corner
   PASS hold: worst hold slack 13.7 ps at the fast corner
   PASS setup: worst setup slack 44.8 ps at the slow corner          (route-check-npf)
   PASS hold: worst hold slack 30.7 ps at the slow corner
   PASS hold: worst hold slack 10.2 ps at the fast corner
   check_floorplan npf_slice: pass
   check_floorplan npf: pass
   corner     setup ps  setup tns    hold ps   hold tns             (flat-timing)
   slow           22.6        0.0       28.5        0.0
   fast          194.6        0.0       13.7        0.0
   scan shift npf_slice: 8 of 8 chains pass
   scan shift npf: 56 of 56 chains pass
   xcheck npf: 710 clk cycles checked after reset, 0 unknown outputs, 1 requests, 1 line delivered
   equivalence: both final netlists equal to the RTL, exit 0       (equivalence-npf_slice, -npf)
   run        ... cells mW  ratio target result                     (power-ratios)
   workload   ...   76.075  1.000      -
   idle       ...    7.773  0.102   0.15 pass
   one_slice  ...   21.431  0.282   0.40 pass
   power ratios: pass
   sram enables: pass
   sram power: pass
   gds repeat npf_slice: identical to build/npf_slice/final.gds
   gds repeat npf: identical to build/npf/final.gds
   pass clk insertion at SS, mean over the block's registers: 583.5 ps, at most 600 ps
   pass clk arrival spread at SS over the block's registers: 54.7 ps, at most 100 ps
   pass offset between the top's and the slices' mean arrival at SS: 13.4 ps, at most 20 ps
   pass offset between the top's and the slices' mean arrival at FF: 1.3 ps, at most 20 ps
   pass a slice's insertion at SS from its own pin, mean: 341.7 ps, at most 350 ps
   run        rail  top % slice %  sum % limit  at 1.25 times the run's power   (power-ir)
   workload   VDD   1.721   0.377  2.098   3.0  pass
   workload   VSS   1.984   0.371  2.354   3.0  pass
   idle       VDD   0.620   0.324  0.944   3.0  pass
   idle       VSS   0.591   0.299  0.890   3.0  pass
   one_slice  VDD   0.882   0.376  1.258   3.0  pass
   one_slice  VSS   0.843   0.370  1.213   3.0  pass
   workload ir: pass

The clock network takes 15.800 mW of the full load's 76.075 mW. ``scripts/netlist_shares.py`` on the final netlists
of this build gives SLVT 25.9% (slice) and 29.2% (top) against 32%, and flip-flops behind clock gates 99.6% and
95.5% against 92%.

``make handoff`` then ran on the same build. Its report check passed on both release reports, and it collected 60
files into ``build/handoff`` with ``SHA256SUMS`` over them (exit status 0).

Not run
-------

``.ci/run`` was not run on this commit by hand. The top's DRC draw 3 ran on this build after the call, and its result
is in runs/drc-seeds.rst.
