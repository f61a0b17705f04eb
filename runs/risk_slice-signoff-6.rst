risk_slice, sign-off run 6
==========================

The slice rebuilt from synthesis with its reset budget widened, and its
whole sign-off::

   make slice-place slice-stitch slice-cts slice-route slice-views slice-gds
   signoff run signoff/risk_slice.toml -j 4 --record --out build/signoff/risk_slice

Why
---

On the top of *mqr_top, sign-off run 3* the slice's reset input ``rst_n``
arrived at 378.1 ps at SS, against its budget of 340 ps (*own checks, run
2*). The slice alone met its reset input up to 823.9 ps, so nothing failed,
but the budget that the slice is signed against must cover what the top
delivers. The budget rule of the integration notes (the worst flat figure
plus 50 ps, rounded out to 5 ps) gives 430 ps, set in the slice's SDC and
its sign-off configuration alike. No other budget and no RTL changed.

The SDC is an input of synthesis, so make built the slice again from
synthesis. The netlist has the same 17,296 cells at synthesis, but the
layout is not the one of run 5: its placed netlist, parasitics and Liberty
views differ (the LEF abstract is the same). The slice of run 5 is therefore not the one in the top any more, and
the top was built again on these views (*mqr_top, sign-off run 4*).

Result
------

::

   PASS  slack        36 of 36 items passed, 1116 s
   PASS  ir           2 of 2 items passed, 1879 s
   PASS  drc          3 of 3 items passed, 2209 s
   PASS  mutants      2 of 2 items passed, 2345 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS risk_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - sign-off run 5
     - sign-off run 6
   * - setup slack, SS
     - +84.9 ps
     - +70.9 ps
   * - hold slack, FF
     - +7.7 ps
     - +11.5 ps
   * - clock skew
     - 24.2 ps
     - 25.3 ps
   * - clock latency, SS / FF
     - not recorded
     - 229.0 / 130.0 ps
   * - static IR drop
     - 0.50% (3.47 mV)
     - 0.41% (2.90 mV)
   * - power, workload
     - 57.84 mW
     - 57.76 mW (48.27 mW of it in the SRAMs)
   * - cells, synthesis / placed
     - 17,296 / 20,461
     - 17,296 / 20,412
   * - die
     - 20,342.4 um2
     - 20,342.4 um2 (goal at most 20,400)
   * - overflow, final global route
     - 1 track
     - 4 tracks on 4 edges; 0 violations after detailed routing
   * - mutants caught, all / control
     - 26 of 30 (86.7%) / 17 of 20 (85%)
     - 26 of 30 (86.7%) / 17 of 20 (85%)

The survivors are the same seven as in run 5 (13, 18, 23, 30 of all; 90,
91, 95 of the control mutants), with the reasons given in *risk_slice,
sign-off run 5*: 91 and 95 are caught only by the bench probe, 30 and 90
are argued equivalent at the ports, and 13, 18 and 23 need a fifth entry of
the write window, which no bench run reaches. The three last stay listed as
weaknesses of the bench.

The slice's port groups alone, against the new budgets (``make
own-slice-alone``, on this layout): at least 224.6 ps of setup at SS and
15.5 ps of hold at FF in every group; the reset input keeps 404.1 ps of setup
over its 430 ps budget.

Release run
-----------

The same layout was then judged with the release bars, which also compare
every main figure with the record that run 6 wrote::

   signoff run signoff/risk_slice.toml -j 4 --release --out build/signoff/risk_slice-release

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS risk_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict PASS with ``release`` true.
