Own checks, run 3
=================

The project's own checks on the signed-off layouts, *mqr_top, sign-off run
4* holding *risk_slice, sign-off run 6*::

   make own-slice-budget own-slice-alone own-flat-timing own-clock-skew
   make own-reset-x own-scan-shift own-targets own-slvt own-idle-power own-idle-power-ss
   make own-ir-sum
   make -k own-checks-bad

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - flat timing, every slice copy, func and shift, SS and FF
     - pass
     - no negative setup or hold slack; across the slice boundary at least
       53.7 ps of hold (FF) and 142.8 ps at SS
   * - skew across the levels
     - pass
     - 36.9 ps at SS, 35.5 ps at FF (``clk``); 5.1 and 2.7 ps (``fab_clk``)
   * - slice budgets against flat timing
     - **fail**
     - leg requests into ``u_slice0`` arrive at 428.2 ps at SS against 345 ps;
       every other group of every copy within its budget
   * - slice alone against its budgets
     - pass
     - at least 224.6 ps of setup (SS) and 15.5 ps of hold (FF) a group
   * - four-state reset
     - pass
     - every output known after reset
   * - scan shift
     - pass
     - 26 chains, 25,267 flops flushed
   * - targets
     - pass
     - slice start utilization 51.9%, top aspect 1.600, channels 10.2 um,
       549 pins on their sides
   * - SLVT share
     - pass
     - slice 2.91% (594 of 20,412), top 4.23% (1,001 of 23,671)
   * - idle power, TT
     - pass
     - 1.459 mW against 47.005 mW, 3.10% (limit 15%)
   * - idle power, SS (reference)
     - not judged
     - 1.678 mW against 37.510 mW, 4.47%
   * - IR sum
     - pass
     - top 1.167% and slice 0.414%, 1.580% against 3%

The budget comparison is new in this run: until run 2 the flat budget run
only printed its figures, and a reset that arrived past its budget failed
nothing. It now reads the budgets from the slice's sign-off configuration
and fails where the top takes more than a budget gives. On these layouts it
fails on one group of one copy. The launching band register of slice 0
stands about 107 um from the slice's pin, over slice 1, and its wire takes
283 ps; the cause and the two ways to close it are in the integration notes,
section Slice port budgets. The failure is listed, not waived: ``make
own-checks`` fails on it.

Bad cases
---------

``make -k own-checks-bad`` ran every bad case. The broken scan chain case
had not built since the shift bench began to import the design's package;
it builds now and is refused for its own reason (chain 9 does not flush).
The reset budget cut to 250 ps is refused by the budget comparison.
