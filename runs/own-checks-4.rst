Own checks, run 4
=================

The project's own checks on the layouts of *mqr_top, sign-off run 5*
holding *risk_slice, sign-off run 6*::

   make own-slice-budget own-flat-timing
   make own-clock-skew own-reset-x own-scan-shift own-targets own-slvt own-idle-power
   make own-idle-power-ss own-slice-alone
   make own-ir-sum

The bad cases were not run again: no own check changed since *Own checks,
run 3*, where every bad case was refused.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - flat timing, every slice copy, func and shift, SS and FF
     - pass
     - no negative setup or hold slack; across the slice boundary at least
       56.7 ps of hold (FF) and 144.6 ps at SS
   * - skew across the levels
     - pass
     - 33.2 ps at SS, 36.5 ps at FF (``clk``); 6.0 and 3.0 ps (``fab_clk``)
   * - slice budgets against flat timing
     - pass
     - every group of every copy within its budget; leg requests 210.1 to
       251.4 ps at SS against 345 ps; narrowest margins 41.4 ps (status
       outputs, maximum) and 7.8 ps (record access responses, minimum)
   * - slice alone against its budgets
     - pass
     - at least 224.6 ps of setup (SS) and 15.5 ps of hold (FF) a group, as
       in run 3 (the slice did not change)
   * - four-state reset
     - pass
     - every output known after reset (600 cycles checked)
   * - scan shift
     - pass
     - 26 chains, 25,267 flops flushed
   * - targets
     - pass
     - slice start utilization 51.9%, top aspect 1.600, channels 10.2 um,
       549 pins on their sides
   * - SLVT share
     - pass
     - slice 2.91% (594 of 20,412), top 2.79% (652 of 23,342)
   * - idle power, TT
     - pass
     - 1.659 mW against 47.226 mW, 3.51% (limit 15%)
   * - idle power, SS (reference)
     - not judged
     - 1.812 mW against 37.657 mW, 4.81%
   * - IR sum
     - pass
     - top 1.167% and slice 0.414%, 1.580% against 3%

Against run 3, the budget comparison passes: the leg requests into
``u_slice0`` came from 428.2 ps to 214.5 ps once their register stood over
the slice (*mqr_top, sign-off run 5*). The idle figure rose from 3.10% to
3.51% (1.459 to 1.659 mW) with the new top, whose clock tree is 27 ps longer
at SS and whose repair buffers differ; the rise was not broken down by unit
in this run.
