Whole sign-off from a clean checkout, run 1
===========================================

The repository's whole sign-off as one command, from a clean checkout of
commit dd7e1b0 (the design and flow of *Releases of pahang-mqr*, section Release 1.0, commit 7025a70; the
later commits change records and documents only) into an empty build
folder, with the release bars on both sign-off runs::

   git clone <repository> main && cd main
   ln -s <empty folder> build
   make signoff SIGNOFF_FLAGS=--release

It builds the slice from RTL to GDS with its views, runs the slice's
sign-off, builds the top, runs the top's sign-off with the slice's report
just made, then the own checks, in one command on four threads.

Why
---

Every check had passed on layouts that a clean checkout rebuilt byte for
byte, but ``make signoff`` itself had never run from a clean checkout, so
nothing showed that the command as committed builds and judges both levels
in order from nothing.

Result
------

::

   SIGNOFF PASS risk_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mqr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks: all passed

Both reports give the verdict PASS with ``release`` true and nothing left
unrun; the record check held 23 main figures of the slice and 24 of the top
within 2% of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
   * - slice: synthesis, equivalence, placement, early sign-off, routing, views, GDS
     - 21:08
     - 5 min
   * - slice sign-off (``--release``)
     - 21:13
     - 45 min (mutants 2,684 s the longest check)
   * - top: synthesis, placement, scan, clock tree, routing, GDS
     - 21:58
     - 4 min
   * - top sign-off (``--release``)
     - 22:02
     - 111 min (drc 6,670 s the longest check)
   * - own checks
     - 23:53
     - 63 min

The whole command took 3 h 49 min and at most 11.8 GB of memory, and
exited 0. ``make own-checks`` runs flat timing, skew, the budget
comparison, four-state reset, scan shift, targets, SLVT share, idle power
at TT and the IR sum; the idle power at SS and the slice alone against its
budgets are separate targets and were not part of it. Each own check gave
the figures of *Own checks, run 4*: no negative flat slack at any slice
copy (boundary hold at least 56.7 ps at FF), skew 33.2 ps at SS and 36.5 ps
at FF, every slice port group within its budget (leg requests at most
251.4 ps against 345 ps), 600 reset cycles with no unknown output, 25,267
scan flops flushed, SLVT 2.91% and 2.79%, idle power 3.51% at TT (1.659
against 47.226 mW), IR drop 1.580% over both levels.

The sign-off figures equal those of the deciding runs: setup +70.9 ps (slice) and
+29.8 ps (top), hold +11.5 and +8.8 ps, IR drop 0.41% and 1.17%, power
57.76 and 258.9 mW, 17,296 and 15,717 cells at synthesis, 20,412 and 23,342
placed, 84,863 over all levels, mutants 86.7% / 85% (slice) and 93.3% / 95%
(top). The build inputs that sign-off hashed (synthesized netlists, DEF,
the slice's LEF and Liberty views) equal those of the working build that
made *risk_slice, sign-off run 6* and *mqr_top, sign-off run 5*; the GDS of
both levels differ only in the header's date, and klayout's layout
comparison finds them identical.

This run used the bench of its commit, before the write-window phase of
*Bench, write-window phase, run 1*, so its mutant figures are the older
ones; the bench's checks with that phase are in that record.
