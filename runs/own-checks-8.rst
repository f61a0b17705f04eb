Own checks, run 8 (release 2.2)
===============================

The project's own checks on release 2.2: the top of *mqr_top, sign-off run
8* holding the slice of *risk_slice, sign-off run 9* (release 2.0's slice),
with release 2.2's RTL::

   make own-checks

The layout-only checks (flat timing, skew, slice budgets, SLVT, targets,
spares) had also run once on the same layout before the sign-off runs,
with the same figures. The IR sum read both levels' release reports. The
idle-power check simulates the bench's ``idle`` and ``workload`` runs on
the netlists; those two runs are the same in the bench of commits 8a57a19
and b4f9713.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Release 2.2
     - Release 2.1 (*Own checks, run 7*)
   * - flat timing, every slice copy, func and shift, SS and FF
     - pass
     - no negative slack; boundary hold at least 47.1 ps (FF)
     - no negative slack; 44.0 ps
   * - skew across the levels
     - pass
     - 31.9 / 32.4 ps at SS / FF (``clk``), 9.5 / 5.3 ps (``fab_clk``)
     - 29.8 / 36.9 ps, 2.7 / 2.3 ps
   * - slice budgets against flat timing
     - pass
     - every group within its budget; leg requests 188.3 to 232.6 ps
       against 345 ps at SS; narrowest margins 19.8 ps (scan outputs) and
       3.1 ps (status outputs, minimum)
     - 203.3 to 232.8 ps; 48.7 and 17.9 ps
   * - four-state reset
     - pass
     - no unknown output in 600 cycles after reset
     - pass
   * - scan shift
     - pass
     - 26 chains, 26,244 flops flushed
     - 26,178 flops
   * - targets
     - pass
     - slice start utilization 51.9%, aspect 1.600, channels 10.2 um
     - the same
   * - SLVT share
     - pass
     - slice 2.68%, top 5.49% (1,486 cells)
     - 2.68%, 3.56%
   * - idle power, TT
     - pass
     - 1.556 mW against 48.493 mW over the traffic window, 3.21%
     - 1.587 mW against 47.994 mW, 3.31%
   * - IR sum
     - pass
     - top 1.134% and slice 0.487%, 1.621% against 3%
     - 1.131% and 0.487%, 1.618%
   * - spare inventory
     - pass
     - slice 32 islands, 512 cells, 2.08% of its cell area, farthest
       register 18.7 um; top 57 islands, 912 cells, 2.92%, 22.8 um
     - slice the same; top 2.99%, 22.9 um

The top's SLVT share rose with the repair of the port's input paths into
the dispatcher's new counts, which the placement's repair took in SLVT.
The narrowest slice budget margin is on the minimum side of the status
outputs of one slice copy (3.1 ps), still within its budget.
