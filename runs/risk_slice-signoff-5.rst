risk_slice, sign-off run 5
==========================

The slice rebuilt from synthesis against its port budgets from flat timing
(integration notes, section Slice port budgets), and its whole sign-off::

   make slice-gds slice-views
   signoff run signoff/risk_slice.toml -j 4 --record --out build/signoff/risk_slice-5

The RTL of the slice did not change. The budgets give each input group 345 ps
or less of the period to the top in place of 569 ps, and every port a real
minimum: the decisions and record responses must hold 55 ps past the clock,
the scan inputs may change 25 ps before it. Hold repair in the slice's flow
took these on, and the scan-input hold that the earlier layout missed by
1.9 ps against the first budget is met.

Run 4 was stopped: it had been started on the rebuilt DEF with the GDS of
the layout before, which make had not streamed again.

::

   PASS  slack        36 of 36 items passed, 363 s
   PASS  ir           2 of 2 items passed, 1777 s
   PASS  drc          3 of 3 items passed, 2365 s
   PASS  mutants      2 of 2 items passed, 2476 s
   SIGNOFF PASS risk_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - sign-off run 3
     - sign-off run 5
   * - setup slack, SS
     - +46.2 ps
     - +84.9 ps
   * - hold slack, FF
     - +13.2 ps
     - +7.7 ps
   * - clock skew
     - 18.7 ps
     - 24.2 ps
   * - static IR drop
     - 0.46%
     - 0.50% (3.47 mV)
   * - power, workload
     - 57.85 mW
     - 57.84 mW
   * - cells, synthesis / placed
     - 17,270 / not recorded
     - 17,296 / 20,461
   * - die
     - 20,342.4 um2
     - 20,342.4 um2 (goal at most 20,400)
   * - mutants caught, all / control
     - 26 of 30 / 17 of 20
     - 26 of 30 (86.7%) / 17 of 20 (85%)

Surviving mutants
-----------------

Each survivor was run against the current bench, on sign-off's own mutated
netlists or on a scratch copy of the RTL, outside the repository.

* 91 and 95 (the slice's ``active`` term, which feeds ``busy``) are caught by
  the bench probe's busy window in every run of ``make bench``. Sign-off's
  bench may not reach inside the design, so its count does not see them.
* 30 (the reset of ``c2_writer`` stuck off) is equivalent at the ports: the
  slice's root gate is held open in reset, and the registers ahead of
  ``c2_writer`` are reset, so it clears by the second edge of any reset of
  16 cycles or more.
* 90 (the arbiter's first choice after a fill) only swaps a record access and
  a leg that are eligible in one cycle, an order that the specification
  leaves free. No test can tell the two orders apart.
* 13, 18 and 23 act only when the write window holds a fifth entry or
  overflows. No run of seeds 1 to 12 took the window past four entries, and
  whether a fifth is reachable has not been shown either way. They stay
  listed as weaknesses of the bench.

Release run
-----------

The same layout was then judged with the release bars, which also compare
every figure with the record that run 5 wrote::

   signoff run signoff/risk_slice.toml -j 4 --release --out build/signoff/risk_slice-release

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS risk_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict PASS with ``release`` true.
