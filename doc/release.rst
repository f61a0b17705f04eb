Release 1.0 of pahang-mqr
=========================

Release 1.0 is the design at commit 75430cf: the RTL frozen at fa2bbe0 with
the clock gates of commit c349cd1, the constraints of both levels with the
slice's port budgets, and the flow that builds both levels from them. The
commits after 75430cf change records, documents and the project's own
checks, not the design or its flow. This page says what the release holds,
how each level was judged, what is open and how to rebuild it.

Contents
--------

* ``mqr_top``, 473.418 x 295.920 um, with four copies of the hardened
  partition ``risk_slice`` (94.770 x 214.650 um) and 26 SRAMs, for a main
  clock of 966.8 MHz and an AHB clock of 250 MHz, in ASAP7.
* The hand-off views of each level from ``make views``: routed database,
  GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without
  power pins, SPEF for each extraction corner, and the SDC of each mode
  (*Integration notes of pahang-mqr*, section Hand-off files). None of them
  is committed; each is rebuilt from the repository.
* The interface (*Interface of pahang-mqr*), the plan (*Plan of
  pahang-mqr*), the design review table and the integration notes.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``risk_slice``
     - *risk_slice, sign-off run 6*, whole run, figures recorded
     - SIGNOFF PASS, 28 checks passed
   * - ``risk_slice``
     - the same layout with ``signoff run --release``
     - SIGNOFF PASS with the release bars, 29 checks passed
   * - ``mqr_top``
     - *mqr_top, sign-off run 4*, whole run with the slice's report in
       place, figures recorded
     - SIGNOFF PASS, 29 checks passed, ``levels`` among them
   * - ``mqr_top``
     - ``signoff run --release``
     - not run
   * - both levels
     - *Own checks, run 3*
     - every own check passes but the comparison of the slice's port budgets
       with flat timing

Main figures, from those runs: setup slack +70.9 ps (slice) and +80.8 ps
(top) at SS, hold slack +11.5 ps and +5.3 ps at FF, no negative slack in
flat timing at any slice copy in either mode, skew across the levels
36.9 ps, 0.893 legs a cycle, decision latency 11 and header latency 13
cycles, idle power 3.10% of the workload's at TT, static IR drop 1.58% over
both levels, 84,863 cells at synthesis and 105,319 as placed over all
levels. The README's table gives every target with its figure and run.

Release runs
------------

The slice's layout of *risk_slice, sign-off run 6* was judged once more with
the release bars, which also hold every main figure against the record that
run 6 wrote::

   signoff run signoff/risk_slice.toml -j 4 --release --out build/signoff/risk_slice-release

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS risk_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 38 minutes. The top's release run, the same command on
``signoff/mqr_top.toml``, was not made (see Open).

Open
----

* The leg requests into ``u_slice0`` arrive at 428.2 ps at SS against their
  budget of 345 ps. Flat timing passes with 381.8 ps of slack on the path,
  and the slice alone meets them up to 780.2 ps, so no timing check fails;
  the budget handed on with the slice does not describe this top. The band
  register that launches them was placed over slice 1, because the top
  times the slice by its view and saw no reason to keep it near. ``make
  own-slice-budget`` fails on it, and with it ``make own-checks``.
* The top's release run was not made: it takes as long as a whole run,
  about 95 minutes, and did not fit after the top's deciding run.
* ``make signoff`` was not run as one command from a clean checkout. A clean
  checkout at commit 60cda49 rebuilt both levels with ``make`` and gave
  the same DEF, netlist and parasitics of both levels, byte for byte, and
  GDS that a layout comparison in klayout finds identical (the files
  differ in a few bytes that the comparison does not see), so the runs
  above judged what the repository builds.
* Three slice mutants that act only with a fifth write-window entry
  survive; two slice and two top survivors are caught only by the bench
  probe, which sign-off's bench cannot include.
* SRAM timing and power rest on the kit's typical-only SRAM model.

Rebuilding
----------

From a clean checkout, with ``build/`` empty or a link to an empty folder::

   make signoff      # the slice from RTL to GDS, its sign-off, the top, its
                     # sign-off, then the own checks
   make views        # the hand-off views of both levels
   make views-check

The flow runs on four threads and repeats exactly at that count. On the
machine that made this release the two levels' flows took about 2 and 4
minutes, the slice's sign-off about 40 minutes and the top's about 95.
``make signoff`` ends with the own checks, so it fails while the budget
comparison above fails. Build the slice and the top in separate ``make``
commands, as ``make signoff`` does: the top's synthesis looks for the
slice's views when make starts, and a single command that builds both from
an empty folder synthesizes the top without them (seen once in the clean
checkout, whose top then stopped in its clock tree step).
