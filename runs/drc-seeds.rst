DRC on further windows
======================

On ASAP7 the sign-off command's ``drc`` check runs the deck on a sample of 10 um windows: 78 of the slice's 390 and
632 of the top's 3,160. The whole runs judged the default draw. Each level's ``drc`` check was run again with two
further draws, ``--seed 2`` and ``--seed 3``, each with its own output folder::

   signoff run signoff/LEVEL.toml --only drc --seed N -j J --out OUT

Any marker in a rule that the command judges would be a miss. Markers in rules that stock blocks also break are
counted as ``drc_stock_markers`` and are not judged.

Slice
-----

The slice runs read the GDS of slice-r15 as the build of commit fab6a9b held it. That file differs from the stream of
the closure run (commit d7140ab) only in its write times: with the times cleared by ``flow/gds_fixed_time.py`` the two
files are identical byte for byte, and the DEF, netlist and SPEF of the two builds are identical too.

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Windows
     - Stock markers
     - Stock rules
     - Time
   * - default (whole run)
     - pass, 0 judged markers
     - 78 of 390
     - 60,725
     - 14
     - 1,445 s at 10 jobs
   * - ``--seed 2``
     - pass, 0 judged markers
     - 78 of 390
     - 60,563
     - 15
     - 968 s at 4 jobs
   * - ``--seed 3``
     - pass, 0 judged markers
     - 78 of 390
     - 64,546
     - 15
     - 727 s at 4 jobs

The stock markers of both further draws lie in V5.M6.AUX.2, V4.M5.AUX.2, V2.M3.AUX.2, M4.S.5, LIG.S.4-5, M1.S.2,
M5.S.5, V0.S.1, LIG.LISD.S.7, M4.S.3, M4.S.4, GATE.S.1, GATE.ACTIVE.S.4, V1.S.4 and LIG.SDT.S.8. The via rules
(V2, V4 and V5 against the metal above) hold about 80% of them.

Top
---

Draws 2 and 3 of the top first ran on top-r13 and were stopped when the grid changed (top-r14), and again on top-r14
when its routed repair changed (top-r16). They ran on top-r16 from the scratch build whose GDS equals the closure
run's byte for byte, at 3 jobs each and at a lower priority than the closure run.

Neither draw finished. Both were stopped at 14:18 UTC with about 370 of 632 windows each done, and the draws report
nothing until they end, so the top has no result from further draws. Running two draws beside a whole run also cost
the top's whole run its memory (runs/signoff-closure.rst): the draws must run alone.
