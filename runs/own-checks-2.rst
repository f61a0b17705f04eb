Own checks, run 2
=================

The project's own checks on the routed levels of *mqr_top, routed run 3* and
*risk_slice, sign-off run 5*, each target of ``make own-checks`` run in turn,
with ``own-ir-sum`` on the top's ``--only power,ir`` report (see *mqr_top,
sign-off run 3*).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - flat timing, func and shift, SS and FF
     - pass
     - no negative setup or hold slack in any session; across the slice
       boundary hold is at least 39.9 ps at FF and setup at least 323.7 ps
       at SS
   * - skew across the levels
     - pass
     - clk 30.0 ps at SS and 39.1 ps at FF, fab_clk 5.1 and 4.5 ps, against
       100 ps
   * - four-state reset run
     - pass
     - 0 of 600 cycles with an unknown control output after reset
   * - scan shift through every chain
     - pass
     - 26 chains, 25,267 of 25,267 flops flushed
   * - floorplan targets
     - pass
     - slice start 51.9%, top aspect 1.600, channels 10.206 um, 0 of 549
       pins off their side
   * - SLVT share
     - pass
     - slice 2.60% (533 of 20,461 cells), top 4.69% (1,057 of 22,544)
   * - idle power, TT
     - pass
     - 1.546 mW idle against 47.416 mW in the workload, 3.26%
   * - idle power, SS (reference)
     - not judged
     - 1.735 mW against 37.825 mW, 4.59%
   * - IR sum
     - pass
     - top 1.168% and slice 0.495%, 1.663% against 3%

The IR sum check had never run before: it read the report's figure as a
number, where the report gives an object with its value, and refused it. It
reads the value now, and its bad cases (3.07% in all, and a report of the
wrong level) are still refused.

The slice budgets were checked against the same layouts with ``make
own-slice-budget`` and ``make own-slice-alone``. Every flat figure lies inside
its budget but the reset's: ``rst_n`` reaches the slices at 378.1 ps at SS
against a budget of 340 ps, 38 ps late (it came at 213.4 and 285.9 ps on the
two earlier tops). The slice alone meets its reset input up to 823.9 ps, and
flat timing of these paths passes, so nothing fails; the budget is to be
widened and the slice built again, or the reset's path at the top held to
it. Alone, the slice keeps at least 225 ps of setup and 8 ps of hold slack in
every port group. The gate fault runs (``make bench-gate-faults``) caught all
seven faults.

The idle power check's bad case, the idle run with every slice's root gate
forced open, is still refused on these layouts (78.48% against 15%). ``make
views`` wrote the hand-off views of both levels from these layouts, and
``make views-check`` passed on each.
