mqr_top, sign-off run 4
=======================

The top built again on the slice of *risk_slice, sign-off run 6*, and its
whole sign-off with that slice's report in place from the start::

   make top-place top-stitch top-cts top-route top-gds
   signoff run signoff/mqr_top.toml -j 4 --record --out build/signoff/mqr_top

The top's RTL, constraints and scripts did not change since *mqr_top,
sign-off run 3*; its layout did, because the slice's views changed.

Result
------

SIGNOFF PASS at the top, the first whole run of the top to pass. It took
95 minutes on four threads, drc ending last::

   PASS  slack        36 of 36 items passed, 2304 s
   PASS  power        4 of 4 items passed, 3055 s
   PASS  ir           2 of 2 items passed, 3657 s
   PASS  mutants      2 of 2 items passed, 4202 s
   PASS  drc          3 of 3 items passed, 5657 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS mqr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - sign-off run 3
     - sign-off run 4
   * - setup slack, SS
     - +76.7 ps
     - +80.8 ps
   * - hold slack, FF
     - +7.7 ps
     - +5.3 ps
   * - clock skew / port skew
     - 27.5 / 9.2 ps
     - 41.8 / 15.8 ps
   * - clock latency, SS
     - not recorded
     - 431.3 ps
   * - static IR drop
     - 1.17% (power and ir alone)
     - 1.17% (8.17 mV)
   * - power, workload
     - 259.1 mW (power and ir alone)
     - 258.6 mW, of which 248.7 mW in the SRAMs and slices
   * - cells, synthesis / placed
     - 15,669 / 22,544
     - 15,717 / 23,671
   * - cells of all levels, synthesis (sign-off's count)
     - 84,853
     - 84,863
   * - die
     - 140,093.9 um2
     - 140,093.9 um2 (goal at most 140,500)
   * - levels
     - failed: the slice's run ended during the top's
     - passed on *risk_slice, sign-off run 6*
   * - mutants caught, all / control
     - 93.3% / 95%
     - 93.3% / 95%

Run 3 recorded a power of 27.7 mW: without the slice's report at its start
the slices' power was not counted. This run records 258.6 mW, and the
record of ``runs/signoff.csv`` now holds the figures of this run.

The survivors are 18 and 23 of all and 93 of the control mutants, as in
run 3: 18 and 23 hold a clock gate open and are caught only by the bench
probe, which sign-off's bench cannot include; 93 is argued equivalent in
*mqr_top, sign-off run 3*.

The top's whole sign-off with ``--release`` was not run: it takes as long as
this run, and did not fit in the time that was left.
