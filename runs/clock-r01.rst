Clock structure of release 1.1 (slice-r16 to slice-r19, top-r18 to top-r22)
===========================================================================

Release 1.0's trees were the tree builder's own, bounded only by a skew of 25 ps. The slice's
registers were clocked 538.1 ps after its pin at SS, the block's 831.4 ps after its pin, and
the block placed 97,438 hold buffers (runs/clock-baseline.rst). These runs designed the clock
structure at both levels and took the hold repair that it freed. Figures are from the flow's
own extraction unless named otherwise, and arrivals are nominal (``make clock-arrival``).

Slice
-----

The clock path of a ray-record register in slice-r15 showed where the time went::

   clk (in)                              18.5
   clkbuf_0_clk (BUFx24_R)               58.8    77.4
   clkbuf_leaf_0_clk (BUFx12_R)          57.9   135.2
   u_slice_gate.u_icg (ICGx1_R)          26.6   161.8
   five levels of BUFx6f to BUFx24 (R)  285.7   447.5   to u_rays.g_ray[5].u_gate
   ray gate and three levels            91.0   539.5

The pin stood at the west end of the west span, 223 um from the slice gate, every level was
RVT, and the tree builder, which priced clock wires at the platform's 51 ohm/um, built 11 to
13 levels. The changes, in the order tried:

* Gates at the centroids of their sinks and swapped to ``ICGx2_ASAP7_75t_L``, clock wires
  estimated as M5, LVT buffers for the tree (``flow/clock_pre.tcl``, scratch run sA): mean
  538.1 -> 372.1 ps, hold buffers 13,588 -> 7,333, of which 2,302 end on scan inputs.
* The pin at the west end of channel 1's mouth, 81 um below the slice gate, and the scan
  chains stitched again by clock net after the tree (``flow/scan/restitch.tcl``, slice-r16):
  mean 334.8 ps, spread 31.7 ps, hold buffers 6,550, 221 of them on scan inputs, setup
  +18.2 ps, hold +8.7 ps.
* The kit's delay cells freed for hold repair (slice-r17): hold buffers 4,303 (1,433 BUFx2,
  1,020 HB2, 872 HB1, 555 HB3, 341 BUFx4, 76 HB4), setup +2.8 ps. Sign-off's ``slack``
  check read +1.258 ps and +12.554 ps on it.
* The routed repair aimed at 10 ps of setup slack (slice-r18): setup +11.3 ps, hold +11.7 ps.
* x16 buffers inside the tree (slice-r19; scratch run sD on slice-r18's placement gave
  336.2 ps against 344.2 ps; x24 gave 367.5 ps).

Top
---

With the new slices the tree builder's own tree (top-r18, pin over the west channel) clocked
the slice pins at 321.7 ps at SS and the block's registers at 662.0 ps, against 600 ps. Its
path to ``u_slice_4/clk`` ran through eight buffers. Three attempts followed:

.. list-table::
   :header-rows: 1

   * - attempt
     - slice pins, SS
     - flat mean, SS
     - setup, flow
     - result
   * - tree builder, LVT, gates at centroids, pin over the west channel (top-r18)
     - 321.7 ps
     - 662.0 ps
     - +26.2 ps
     - target missed
   * - trunk by hand down the west channel, repeaters every 200 um, taps for slice columns
       and register groups, trees built only below taps and gates, trims by buffer chains
       (scratch run tB)
     - 321.1 ps
     - not run
     - -45.9 ps
     - dropped
   * - pin over the middle of the block, tree builder (scratch run t3a, top-r20)
     - 253.2 / 273.6 ps
     - 592.9 / 608.1 ps
     - +14.0 / +32.2 ps
     - kept
   * - as above with ``-tree_buf`` x24 or x16 (scratch runs tC, tD)
     - 276.4 / 280.7 ps
     - not run (top 636.8 / 617.3 ps)
     - +4.4 / +38.9 ps
     - dropped
   * - pin over the middle, a trunk by hand to the slice pins only (kept from the tree builder, repeaters every
       100 um, double width), the tree builder for the rest (scratch run tE, slices of slice-r19)
     - 317.3 ps
     - not run (top 621.4 ps)
     - +44.2 ps
     - dropped

The hand-built trunk lost on its wires. Its stages of 170 um (down the channel, which has no
rows) and 200 um (along the spine) took 74, 96 and 73 ps, routed at single width on M6 with
M7 jogs, where the tree builder's stages of about 60 um took about 33 ps. The trims within
each register tap overshot by up to 50 ps, because the first round guessed a buffer's delay
at 15 ps, and the top's registers spread over 94 ps, which cost the setup. From the middle of
the north edge the clock runs down over the middle column on M7, and the farthest slice pin
lies 296 um along the spine instead of 433 um. The tree builder's results vary by about
15 ps with the placement: t3a and top-r20 differ only in the placement of the north pins next
to ``clk``. In tE the tree builder kept the hand-built trunk to the slice pins, but fed it
late, so that the slice pins still came at 317 ps and the top's registers at 621 ps: it
balances every sink against the slices' latest registers as it estimates them, the view's
maximum clock tree path at the slew it expects at the pin.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (slice-r15, top-r17)
     - release 1.1 layouts (slice-r19, top-r22)
     - target
   * - flat mean insertion at SS
     - 831.4 ps
     - 614.0 ps (open, signoff/pending)
     - at most 600 ps
   * - flat spread at SS
     - 64.7 ps
     - 50.9 ps
     - at most 100 ps
   * - offset top minus slices, SS / FF
     - +10.1 / -8.2 ps
     - +11.7 / +5.0 ps
     - at most 20 ps
   * - slice insertion at SS from its pin
     - 538.1 ps
     - 336.2 ps
     - at most 350 ps
   * - hold buffers, block
     - 97,438
     - 35,168 (4,436 a slice, 8,552 at the top)
     - at most 48,700
   * - full-load standard-cell power at TT, clock network
     - 84.533 mW, 16.700 mW
     - 75.631 mW, 15.500 mW
     - at most 80.3 mW
   * - SLVT share, slice / top
     - 20.7% / 31.8%
     - 25.0% / 23.7%
     - at most 32%

At TT the block's registers are clocked 468.6 ps after its pin on average (448.4 to 485.9 ps),
and at FF 385.7 ps (369.0 to 402.2 ps). The 31 free-clock registers of a slice arrive 13.4 ps
before its registers' mean at SS.

The routed repair ended at setup +10.4 ps and hold +14.9 ps in the slice and +11.5 ps and
+14.2 ps at the top. The top needed no threshold voltage swap: its SLVT share was 23.7%
before the step, under its aim of 30%, since the hold buffers went from 15,910 to 8,552
together with timing repair buffers.

Power on the final layouts (``make power-ratios``, TT): full load 75.631 mW of standard-cell
power (release 1.0: 84.533 mW), of which the clock network takes 15.500 mW (20.5%); idle
10.4% and one slice 27.8% of full load. Top-r20 with slice-r18 had read 76.064 mW.

The flat mean insertion stays over its target after three attempts and is listed in
``signoff/pending`` as ``clock_arrival_flat_insertion``. The tree builder balances the top's
registers and the slice pins against the slices' latest registers, which the timing view
gives as its maximum clock tree path, and it reaches the farthest slice pin through eight
buffer levels, 270 to 310 ps at SS. In top-r21 the slice pins were clocked at 304.0 ps and in
top-r22 at 308.0 ps, later than in top-r20 (273.6 ps), because the faster slice let the top's
own registers set the common latency. What would be needed is a faster way to the slice pins
than the tree builder's levels of about 60 um, on wires wider than the default, with the top's
gated branches balanced by script. The trunk built by hand showed that the balancing script
must measure a buffer's delay before it pads, and that the trunk needs stages of 100 um or
less.

The slice's utilization fell with its hold buffers, from 62.36% (slice-r15) to 59.88%
(slice-r19), under the floorplan check's 62 +- 2%. The outline is frozen for this release,
so the miss is listed in ``signoff/pending`` as ``npf_slice_floorplan_utilization``.

Sign-off
--------

The slice's whole sign-off run on slice-r19 (``signoff run signoff/npf_slice.toml --record``,
2,263 s) ended in SIGNOFF PASS with 28 checks: setup +12.07 ps, hold +12.76 ps, 9.38 mW,
IR drop 0.142%, port-register skew 20.6 ps. The top's first whole run, on top-r21, failed
one item of ``slack``::

   FAIL  slack        64 of 66 items passed, 182 s
         fail removal/shift/TT: -0.001345 ns (at least 0), reg_rst_n to u_reg_front.request_seen$_DFF_PN0_/RESETN
         fail removal/shift/FF: -0.007255 ns (at least 0), reg_rst_n to u_reg_front.request_seen$_DFF_PN0_/RESETN; 4 of 37 endpoints miss

In shift, ``test_mode`` bypasses the reset synchronizers, and ``reg_rst_n`` reaches four
flip-flops of the register port's front end through its input buffer and the bypass cell
alone, 40 ps, where their clock comes 17 ps after the reference register of ``reg_clk``.
The layout's constraints hold ``test_mode`` at 0, so no repair had timed that path, and
release 1.0 met it with no repair aimed at it. ``flow/npf/reset_delay.tcl`` puts one ``HB3xp67`` cell, about
26 ps at FF, ahead of the bypass input alone, after the tree. With it top-r22 read +5.19 ps
of setup and +13.47 ps of hold in sign-off's ``slack`` check (``--only slack``).

