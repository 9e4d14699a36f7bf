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

Draws 2 and 3 of the top first ran on top-r13, top-r14 and top-r16 and were stopped each time the layout changed, or
beside a whole run, which cost that run its memory (runs/signoff-closure.rst). On top-r17 they ran alone, at 5 jobs
each, on a scratch build whose GDS equals the closure run's byte for byte (SHA-256 ``d5c0522902688731...``).

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Windows
     - Stock markers
     - Stock rules
     - Time
   * - ``--seed 2``
     - pass, 0 judged markers
     - 632 of 3,160
     - 370,464
     - 16
     - 6,055 s at 5 jobs
   * - ``--seed 3``
     - pass, 0 judged markers
     - 632 of 3,160
     - 371,804
     - 17
     - 5,910 s at 5 jobs

Both draws also found every wire, via, pin and cell of the database in the GDS. Their stock markers lie in the via
rules against the metal above (V2, V4, V5, V6 and V7, about 90% of them), M4.S.5, M1.S.2, LIG.S.4-5, M5.S.5,
LIG.LISD.S.7, V0.S.1, M4.S.3, M4.S.4, V1.S.4, LIG.SDT.S.8 and GATE.ACTIVE.S.4, and in draw 3 GATE.S.1 as well, all
of them rules that the stock blocks break too.

Slice-r21 and top-r24
---------------------

The further draws ran on the build of the sign-off call on commit bb005b5 (runs/repairs-r02.rst), after that call had
ended, with the same command and their own output folders.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Result
     - Windows
     - Stock markers
     - Stock rules
     - Time
   * - slice, default (whole run)
     - pass, 0 judged markers
     - 78 of 390
     - 65,013
     - 14
     - 2,780 s at 10 jobs
   * - slice, ``--seed 2``
     - pass, 0 judged markers
     - 78 of 390
     - 65,994
     - 12
     - 829 s at 4 jobs
   * - slice, ``--seed 3``
     - pass, 0 judged markers
     - 78 of 390
     - 64,503
     - 14
     - 796 s at 4 jobs
   * - top, default (whole run)
     - pass, 0 judged markers
     - 632 of 3,160
     - 362,710
     - 16
     - 4,173 s at 10 jobs
   * - top, ``--seed 2``
     - pass, 0 judged markers
     - 632 of 3,160
     - 370,951
     - 16
     - 4,311 s at 7 jobs
   * - top, ``--seed 3``
     - pass, 0 judged markers
     - 632 of 3,160
     - 370,723
     - 17
     - 5,186 s at 7 jobs

The top's draw 3 ran on the build of the release call on commit abfc81e (runs/release-1.1.rst), after that call had
ended. The release runs' own default draws gave the same markers as the call on bb005b5 (65,013 and 362,710).
