mqr_top, sign-off run 2
=======================

The whole sign-off of the top on the layout of *mqr_top, routed run 1*, the
first since the structure, crossings and levels fixes, and the first with the
corrected limits (the top's macro power names only ``fakeram_256x128``)::

   signoff run signoff/mqr_top.toml -j 4 --out build/signoff/mqr_top-2

It ran for 107 minutes. The design and bench moved
while it ran (the branch clock gates and the new bench landed), so the
``levels`` and ``record`` checks compared a changed tree, and the run stands
as the check of the old layout, not a verdict on the current one.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - structure, crossings, equiv, rtl, design, bench, coverage, mutants
     - pass (mutants: 27 of 30 and 17 of 20 caught)
   * - slack, corners, clocks, sdc, constrained, exceptions, electrical
     - pass: setup +46.6 ps at SS, hold +11.5 ps at FF, port skew 11.2 ps
   * - grid, routing, drc, lvs, placement, macros, parasitics, gatesim
     - pass, 0 drc violations
   * - power
     - measured: 262.1 mW in all (249.1 mW of SRAMs and slices), 13.0 mW of
       the top's own cells; fails only on the pending row, which is removed
   * - ir
     - 1.17% (8.18 mV), fed at the M9 bump pins; the top's share is 2.4%;
       fails only on the pending row, which is removed
   * - levels
     - fail: the slice's report predates the RTL change that landed during
       the run
   * - record
     - fail: the header latency reads 13 against a recorded 15 (the bench
       changed during the run), and power_mw was not yet recorded

::

   FAIL  power        4 of 5 items passed, 2708 s
           fail pending/*: nothing fails under the pending row mqr_top:power: remove the row
   FAIL  ir           2 of 3 items passed, 3603 s
           fail pending/*: nothing fails under the pending row mqr_top:ir: remove the row
   PASS  drc          3 of 3 items passed, 6384 s
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL mqr_top (not signed off): 26 passed; failed: power, ir, levels, record

With the slice's 0.46% the two levels' drops add to 1.63% against 3%. The
own IR sum check was not run on this run.
