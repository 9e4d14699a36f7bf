Clock arrival of release 1.0
============================

Release 1.0 (``v1.0``: slice-r15 and top-r17) was measured again with the clock arrival check
(``make clock-arrival``, ``flow/clock_arrival.tcl`` and ``scripts/clock_summary.py``) at
commit d4d8a38, on the release build's layouts. The check reads each final layout with its
own extracted parasitics, and flat across the hierarchy with the slices' netlist and SPEF on
every slice instance. Arrivals are nominal, from the ``clk`` pin to the clock pin of every
edge-triggered register on ``clk``, with the mode's derates taken off.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - flat, mean over the block's 51,607 registers
     - 831.4 ps
     - 480.5 ps
   * - flat, minimum to maximum
     - 802.3 to 867.0 ps (64.7 ps)
     - 456.0 to 503.0 ps (47.0 ps)
   * - flat, top's 6,211 registers, mean
     - 840.2 ps
     - 473.3 ps
   * - flat, slices' 45,396 registers, mean
     - 830.1 ps
     - 481.4 ps
   * - offset, top's mean minus slices' mean
     - +10.1 ps
     - -8.2 ps
   * - slice alone, mean from its own pin
     - 538.1 ps (514.5 to 562.3)
     - 295.5 ps (273.0 to 313.2)
   * - top alone, slice clock pins
     - 321.6 ps
     - 196.7 ps

The check fails on the insertion targets of release 1.1 (flat mean 831.4 ps against 600 ps,
slice 538.1 ps against 350 ps) and passes on spread and offset::

   FAIL clk insertion at SS, mean over the block's registers: 831.4 ps, at most 600 ps
   pass clk arrival spread at SS over the block's registers: 64.7 ps, at most 100 ps
   pass offset between the top's and the slices' mean arrival at SS: 10.1 ps, at most 20 ps
   pass offset between the top's and the slices' mean arrival at FF: 8.2 ps, at most 20 ps
   FAIL a slice's insertion at SS from its own pin, mean: 538.1 ps, at most 350 ps

The plan quotes a flat spread of at least 141 ps for release 1.0. The nominal arrivals here
spread over 64.7 ps. With the functional mode's 5% derates left on, the latest late arrival
(867.0 ps x 1.05) and the earliest early arrival (802.3 ps x 0.95) lie 148 ps apart, which is
of the size quoted, so the plan's figure appears to mix late and early arrivals. This was not
checked against the plan's own method. The targets are judged on nominal arrivals.

Bad input
---------

``make clock-arrival-bad`` cuts the clock pin of the first register in the slice netlist
(``tests/cases/netlist_clock_cut.sed``) and reads it flat. It fails as it must::

   FAIL build/clock/bad/clock_flat_slow.log: 6 registers without a clock arrival

Power and hold buffers
----------------------

From the release build's power runs (``make power-ratios``, TT, routed netlists), full load
takes 84.533 mW of standard-cell power, of which the clock network's buffers and gates take
16.700 mW (19.8%). In the idle run the clock network takes 2.900 mW of 8.843 mW.
``scripts/cell_counts.py`` counts 13,588 hold buffers in the slice and 15,910 at the top,
97,438 for the block.
