Own checks, run 6 (release 2.0)
===============================

The project's own checks on release 2.0: the top of *mqr_top, sign-off run
6* holding the slice of *risk_slice, sign-off run 7*, both with their spare
islands, and the RTL and bench that fold release 1.1::

   make own-checks OWN_CHECKS="own-flat-timing own-clock-skew own-slice-budget own-reset-x own-scan-shift own-targets own-slvt own-spares"
   make own-idle-power
   make own-ir-sum

The checks ran in three commands because the idle check changed in the same
session (the workload over its traffic window) and the IR sum needs the
top's sign-off report, which came last. Every check passed. The bad cases
of the new checks were run as they were written: the spare inventory's
twelve (``make own-spares-bad``, every one refused) and the idle window's
three (on release 1.1's netlists, every one refused).

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Release 2.0
     - Release 1.1 (*Own checks, run 5*)
   * - flat timing, every slice copy, func and shift, SS and FF
     - pass
     - no negative slack; boundary hold at least 39.4 ps (FF)
     - no negative slack; 56.8 ps
   * - skew across the levels
     - pass
     - 31.3 / 34.2 ps at SS / FF (``clk``), 3.0 / 3.2 ps (``fab_clk``)
     - 33.2 / 36.5 ps, 8.1 / 4.1 ps
   * - slice budgets against flat timing
     - pass
     - every group within its budget; leg requests 192.1 to 230.3 ps
       against 345 ps; narrowest margins 50.9 ps (scan inputs) and 9.1 ps
       (status outputs, minimum)
     - 210.0 to 251.5 ps; 20.5 and 7.7 ps
   * - four-state reset
     - pass
     - no unknown output in 600 cycles after reset
     - pass
   * - scan shift
     - pass
     - 26 chains, 25,279 flops flushed, the spare flops on none
     - 25,279 flops
   * - targets
     - pass
     - slice start utilization 51.9%, aspect 1.600, channels 10.2 um,
       549 pins on their sides
     - the same
   * - SLVT share
     - pass
     - slice 2.68%, top 4.96% (1,165 of 23,505 cells)
     - 2.91%, 2.88% (683)
   * - idle power, TT
     - pass
     - 1.574 mW against 48.157 mW over the traffic window, 3.27%
     - 1.672 mW against 48.089 mW over the same window, 3.48%; 3.78%
       against the whole run (44.248 mW)
   * - IR sum
     - pass
     - top 1.134% and slice 0.487%, 1.621% against 3%
     - 1.166% and 0.414%, 1.580%
   * - spare inventory (new)
     - pass
     - slice 32 islands, 512 cells, 2.08% of its cell area, farthest
       register 18.7 um; top 57 islands, 912 cells, 3.41%, 22.9 um
     - no spares

The traffic window runs from the first leg accepted (2,379.751 ns) to the
last status word or MAC beat out (30,665.855 ns) of the own check's
workload run, read from the bench's figures in the same run. Sign-off's
power takes the window of its own bench run (2,379.75 to 30,671 ns). Release
1.1's figure on the window comes from its netlists, kept from its release
build, with the window check in a form that differed from the committed
one only in the spelling of a pattern and a comment.

The top's SLVT share rose from 2.88% to 4.96%. The top was placed and
repaired afresh, where release 1.1's top kept release 1.0's cells, and
repair took SLVT cells on more paths of the band. The share stays far
under the limit of 35%.
