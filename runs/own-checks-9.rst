Own checks, run 9 (release 2.3)
===============================

The project's own checks on release 2.3: the top of *mqr_top, sign-off run
9* holding the slice of *risk_slice, sign-off run 10* (release 2.0's
slice), with release 2.3's RTL. Every check but the IR sum ran before the
sign-off runs, on the same layouts, and the IR sum read both levels' release
reports afterwards::

   make own-checks OWN_CHECKS="own-flat-timing own-clock-skew own-slice-budget own-reset-x \
     own-scan-shift own-targets own-slvt own-idle-power own-spares"
   make own-ir-sum

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Release 2.3
     - Release 2.2 (*Own checks, run 8*)
   * - flat timing, every slice copy, func and shift, SS and FF
     - pass
     - no negative slack; boundary hold at least 41.6 ps (FF)
     - no negative slack; 47.1 ps
   * - skew across the levels
     - pass
     - 33.9 / 37.1 ps at SS / FF (``clk``), 3.6 / 2.9 ps (``fab_clk``)
     - 31.9 / 32.4 ps, 9.5 / 5.3 ps
   * - slice budgets against flat timing
     - pass
     - every group within its budget; leg requests 193.4 to 219.8 ps
       against 345 ps at SS; narrowest margins 49.3 ps (scan inputs,
       shift, maximum) and 15.6 ps (configuration responses and results,
       minimum)
     - 188.3 to 232.6 ps; 19.8 and 3.1 ps
   * - four-state reset
     - pass
     - no unknown output in 600 cycles after reset
     - pass
   * - scan shift
     - pass
     - 26 chains, 26,265 flops flushed
     - 26,244 flops
   * - targets
     - pass
     - slice start utilization 51.9%, aspect 1.600, channels 10.2 um
     - the same
   * - SLVT share
     - pass
     - slice 2.68%, top 3.06% (855 of 27,916 cells)
     - 2.68%, 5.49%
   * - idle power, TT
     - pass
     - 1.967 mW against 48.864 mW over the traffic window, 4.03%
     - 1.556 mW against 48.493 mW, 3.21%
   * - IR sum
     - pass
     - top 1.133% and slice 0.486%, 1.619% against 3%
     - top 1.134% and slice 0.487%, 1.621% against 3%
   * - spare inventory
     - pass
     - slice 32 islands, 512 cells, 2.08% of its cell area, farthest
       register 18.7 um; top 57 islands, 912 cells, 2.88%, 23.0 um
     - slice the same; top 2.92%, 22.8 um

The top's SLVT share fell because the port's inputs now reach the
dispatcher's counts through a late select, so placement's repair took
fewer cells in SLVT. Idle power rose by 0.41 mW against release 2.2's top,
which is within the limit of 15%; its cause was not traced. The layout-only
checks took 12 minutes when first run on this layout, before the sign-off
runs, with the same figures.
