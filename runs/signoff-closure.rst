Closure run from an empty build folder
======================================

``make signoff`` ran on a clean clone of commit 535cf1d, with ``build/`` linked to an empty folder, so that both
levels were built from the RTL to GDS by ``make`` alone and the slice's report fed the top's ``levels`` check. Each
level's sign-off run was a release run, which allows nothing open::

   git clone REPOSITORY clean && cd clean
   mkdir EMPTY && ln -s EMPTY build
   make signoff SIGNOFF_OPTIONS=--release

It started at 16:01 UTC. Synthesis, placement and routing of both levels and the slice's views took 16 minutes,
while the top's two further DRC draws ran beside them (runs/drc-seeds.rst). The slice's release run took 6,480 s
(its clock and constraint audits are single-threaded) and the top's 4,546 s, one after the other. The own checks and the workload IR solves followed, and the call ended at 19:32 UTC with exit status 0, after
3 h 31 min (peak resident memory 19.2 GB).

Layouts
-------

SHA-256 of each level's final files:

.. list-table::
   :header-rows: 1

   * - File
     - This run
     - Before
   * - ``npf_slice/final.def``
     - ``7a0f31df7cda887040d541eea341758694b3013bb91ede60e5b92c50f50165e1``
     - identical (slice-r15)
   * - ``npf_slice/final.v``
     - ``406335b8bd7c5dbf4533ad374130611709b2201b2b6029636673ff983ddedf13``
     - identical
   * - ``npf_slice/final.spef``
     - ``5037cf16f264553b3058ce9325b34a478fff4cd8b743c4d085170ce484a1628d``
     - identical
   * - ``npf/final.def``
     - ``ef833cf5f74bb72c62478ab0abba5d7bbf4eeec9520ed423ca9bb477a8ebb5e8``
     - top-r17, identical
   * - ``npf/final.v``
     - ``29e6b1dd4eb06e7dc1846988493dec65836503bf6b8e496460f415802c644a9e``
     - identical
   * - ``npf/final.spef``
     - ``c02dd6e391d89323ac5be69af02ab8de2bf6e3ad3fd52ec02bacf8e77d846990``
     - identical
   * - ``npf/final.gds``
     - ``d5c052290268873185f9017248f123a9ab931d98076219eb1ea6f524eefe7d12``
     - identical

The slice is slice-r15 again, byte for byte, as in every clean build since commit fab6a9b. The top is top-r17
(runs/top-r17.rst), the same bytes as its scratch build and the main build.

Sign-off
--------

Slice, release run::

   PASS  clocks       15 of 15 items passed, 6473 s
   PASS  sdc          29 of 29 items passed, 6480 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS npf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures: setup +3.922 ps, hold +3.65 ps, IR drop 0.203% (VDD) and 0.177% (VSS), 9.68 mW, mutants 26 of 30 and 17 of
20, coverage 100% of lines and branches, die 37,638 um2.

Top, release run::

   PASS  drc          3 of 3 items passed, 4546 s
           note: the deck ran on 632 of the die's 3160 windows; --seed draws others
           note: 365206 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS npf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures: setup +4.343 ps (``tu_push_entry[54]`` into ``u_east_ingress``), hold +25.3 ps (SS) and +13.67 ps (FF), IR
drop 0.521% (VDD) and 0.499% (VSS), 72.08 mW, mutants 26 of 30 and 17 of 20, coverage 99.8% of lines and 99.7% of
branches, die 311,554 um2. Both reports carry ``release: true``.

Own checks
----------

Every own check passed, in the order of the target::

   PASS setup: worst setup slack 1.2 ps at the slow corner          (route-check-npf_slice)
   PASS hold: worst hold slack 9.3 ps at the slow corner
   PASS hold: worst hold slack 5.2 ps at the fast corner
   PASS setup: worst setup slack 3.6 ps at the slow corner          (route-check-npf)
   PASS hold: worst hold slack 23.3 ps at the slow corner
   PASS hold: worst hold slack 13.4 ps at the fast corner
   check_floorplan npf_slice: pass
   check_floorplan npf: pass
   corner     setup ps  setup tns    hold ps   hold tns             (flat-timing)
   slow            1.2        0.0        9.7        0.0
   fast          173.3        0.0       13.4        0.0
   scan shift npf_slice: 8 of 8 chains pass
   scan shift npf: 56 of 56 chains pass
   xcheck npf: 710 clk cycles checked after reset, 0 unknown outputs, 1 requests, 1 line delivered
   equivalence: both final netlists equal to the RTL, exit 0       (equivalence-npf_slice, -npf)
   run        ... cells mW  ratio target result                     (power-ratios)
   idle       ...    8.843  0.105   0.15 pass
   one_slice  ...   23.137  0.274   0.40 pass
   power ratios: pass
   sram enables: pass
   sram power: pass
   gds repeat npf_slice: identical to build/npf_slice/final.gds
   gds repeat npf: identical to build/npf/final.gds
   run        rail  top % slice %  sum % limit  at 1.25 times the run's power   (power-ir)
   workload   VDD   1.912   0.416  2.328   3.0  pass
   workload   VSS   1.698   0.353  2.051   3.0  pass
   idle       VDD   0.622   0.343  0.964   3.0  pass
   idle       VSS   0.509   0.319  0.828   3.0  pass
   one_slice  VDD   0.741   0.416  1.157   3.0  pass
   one_slice  VSS   0.634   0.353  0.987   3.0  pass
   workload ir: pass

Full load is 84.53 mW of standard cells at TT. At full load and 1.0 times its power the top drops 1.530% (VDD)
against its 1.8% share and the slice 0.333% against 0.6%. Sign-off's ``ir`` reads 0.521% and 0.203%, because it
takes the mean power of its whole workload run, not the full-load window. The IR figures are estimates, since the
SRAM views are typical only and their power is the plan's figure. The final netlists' shares, from
``scripts/netlist_shares.py`` on this build, are SLVT 20.7% (slice) and 31.8% (top) against 32%, and flip-flops
behind clock gates 96.0% and 95.5% against 92%. The top's SLVT share has 0.2 points left. It was 22.7% on top-r16, and
top-r17's routed repair added about 4,000 buffers.

``make handoff`` then ran on the same build. Its report check passed on both release reports and it collected 54
files into ``build/handoff``, with ``SHA256SUMS`` over them (exit status 0).

Earlier calls
-------------

A call on commit 96952ec (top-r16), at 10:22 UTC on 24 December, rebuilt slice-r15 and top-r16 byte for byte. The
slice's whole run gave SIGNOFF PASS. The top's whole run was ended by the kernel for lack of memory
(``Out of memory: Killed process ... (python3) ... anon-rss:11618892kB``) after 762 s, because two further DRC draws of
the top ran beside it. The own checks then failed twice on top-r16: the routing check read -20.7 ps of setup at SS
and flat timing -12.6 ps of hold at SS. runs/top-r17.rst traces both to the port budgets' reference register and
gives the fix. Two earlier tries on commits d7140ab and 91101d8 were stopped by hand when the top's whole run read negative setup
slack (-26.7 ps and -2.2 ps, runs/top-r14.rst); their slice runs had passed.

