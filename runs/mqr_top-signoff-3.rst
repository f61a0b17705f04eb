mqr_top, sign-off run 3
=======================

The top rebuilt once more from synthesis (*mqr_top, routed run 3*) on the
slice of *risk_slice, sign-off run 5*, whose budgets now cover the gated top,
and its whole sign-off::

   make slice-gds slice-views top-route top-gds
   signoff run signoff/mqr_top.toml -j 4 --record --out build/signoff/mqr_top

The design is that of *mqr_top, routed run 2* with the same scripts; only the
slice's views changed. The report is kept as ``build/signoff/mqr_top-4``. An
earlier whole run on routed run 2 was stopped after 11 checks, when the
budgets were widened.

Result
------

Every check passed but ``levels``::

   PASS  slack        36 of 36 items passed, 2699 s
   PASS  clocks       16 of 16 items passed, 3604 s
   PASS  mutants      2 of 2 items passed, 4823 s
   PASS  drc          3 of 3 items passed, 6525 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail risk_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL mqr_top (not signed off): 28 passed; failed: levels

The slice's sign-off run 5 had started two minutes before this run and
ended 40 minutes into it, so the slice's report at the start of the run was
still that of run 3, on the slice's earlier GDS. The same report also kept
the slice's power out of the top's power and IR checks, which took the
slice from its Liberty view alone (27.7 mW in all, 0.74% drop). Once the
slice's report of run 5 stood in place, ``--only levels`` passed, and
``--only power,ir`` counted each slice with the 57.84 mW of its own run:
259.1 mW in all and a drop of 1.17% (8.18 mV on VSS, under ``u_slice2``)
against the top's share of 2.4%. A fresh whole run with the slice's report
in place from the start was started afterwards; its result is
not part of this record.

.. list-table::
   :header-rows: 1

   * - Figure
     - sign-off run 2 (routed run 1)
     - sign-off run 3 (routed run 3)
   * - setup slack, SS
     - +46.6 ps
     - +76.7 ps
   * - hold slack, FF
     - +11.5 ps
     - +7.7 ps
   * - clock skew at the top's registers
     - 18.1 ps
     - 27.5 ps
   * - port skew
     - 11.2 ps
     - 9.2 ps
   * - cells, synthesis / placed
     - 19,525 / 26,977
     - 15,669 / 22,544
   * - power, with the slices' own runs
     - 262.1 mW
     - 259.1 mW (``--only power,ir``)
   * - static IR drop
     - 1.17%
     - 1.17% (``--only power,ir``)
   * - mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 28 of 30 (93.3%) / 19 of 20 (95%)
   * - drc, lvs, routing
     - pass
     - pass, 0 violations

Surviving mutants
-----------------

* 18 (``scan_en`` inverted at the SE pin of the egress gate) holds that gate
  open in ``func``, and 23 (``cfg_pending`` set again by a record response)
  holds a slice's root gate open for good. Neither changes an output; the
  bench probe's idle check catches both in ``make bench`` (gated clocks that
  do not stop), which sign-off's bench cannot see.
* 93 (the fill credits' term of ``slice_active`` stuck at 0) is equivalent:
  a fill also sets the enable through ``fill_go`` in its dispatch cycle and
  reloads the 16-cycle hold, and its credit returns five cycles later, or the
  fill waits in the slice's intake, where it counts towards ``busy``. All
  runs pass on a scratch copy of the RTL with this mutant.
* The survivors of the earlier top runs, 10 and 16 (write window room), are
  caught by the current latency run, and 29 is equivalent: it touches the
  survive bit of ring row 132 only through a fill result, whose tag is 0.
