Release 1.0 of pahang-mqr
=========================

Release 1.0 is the design at commit 7025a70: the RTL frozen at fa2bbe0 with
the clock gates of commit c349cd1, the constraints of both levels with the
slice's port budgets, and the flow that builds both levels from them, in
which the top now holds its registers that drive slice inputs over their
pins. An earlier draft of these notes named commit 75430cf; its top missed
the slice's leg-request budget, and the top was built again at 7025a70
before either release run of the top was made. The slice is the same at
both commits. The commits after 7025a70 change records, documents, the
pending list, a make variable for the sign-off flags, the bench (one more
phase of the ``same_key`` run) and a bounded model of the write window, not
the design or its flow (After the release). This page says what the release
holds, how each level was judged, what is open and how to rebuild it.

Contents
--------

* ``mqr_top``, 473.418 x 295.920 um, with four copies of the hardened
  partition ``risk_slice`` (94.770 x 214.650 um) and 26 SRAMs, for a main
  clock of 966.8 MHz and an AHB clock of 250 MHz, in ASAP7.
* The hand-off views of each level from ``make views``: routed database,
  GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without
  power pins, SPEF for each extraction corner, and the SDC of each mode
  (*Integration notes of pahang-mqr*, section Hand-off files). None of them
  is committed; each is rebuilt from the repository. ``make views`` and
  ``make views-check`` passed on the layouts of this release, in the working
  build and in the clean checkout at commit 7025a70, where they took four
  minutes and wrote the same LEF, Liberty, SDC and netlist files byte for
  byte.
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
     - *mqr_top, sign-off run 5*, whole run with the slice's report in
       place, figures recorded
     - SIGNOFF PASS, 29 checks passed, ``levels`` among them
   * - ``mqr_top``
     - the same layout with ``signoff run --release``
     - SIGNOFF PASS with the release bars, 30 checks passed
   * - both levels
     - *Own checks, run 4*
     - every own check passes

Main figures, from those runs: setup slack +70.9 ps (slice) and +29.8 ps
(top) at SS, hold slack +11.5 ps and +8.8 ps at FF, no negative slack in
flat timing at any slice copy in either mode, every slice port group within
its budget at every copy, skew across the levels 33.2 ps at SS and 36.5 ps
at FF, 0.893 legs a cycle, decision latency 11 and header latency 13
cycles, idle power 3.51% of the workload's at TT, static IR drop 1.58% over
both levels, 84,863 cells at synthesis and 104,990 as placed over all
levels. The README's table gives every target with its figure and run.

Release runs
------------

Each level's layout was judged once more with the release bars, which also
hold every main figure against the record that its deciding run wrote::

   signoff run signoff/risk_slice.toml -j 4 --release --out build/signoff/risk_slice-release

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS risk_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mqr_top.toml -j 4 --release --out build/signoff/mqr_top-release

   PASS  drc          3 of 3 items passed, 6108 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS mqr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's run took 38 minutes, the top's 102 minutes, both on four threads.

Open
----

* Slice mutant 23 survives the bench. The write window was proved unable
  to overflow under it, as in the released design, so it only moves the
  cycle of a grant (*Write-window proof, run 1*). Two slice and two
  top survivors are caught only by the bench probe, which sign-off's bench
  cannot include.
* SRAM timing and power rest on the kit's typical-only SRAM model.

After the release
-----------------

* ``make signoff SIGNOFF_FLAGS=--release`` ran as one command from a clean
  checkout of commit dd7e1b0, whose design and flow are those of 7025a70,
  into an empty build folder: SIGNOFF PASS with the release bars at both
  levels, every own check passing, in about three hours (*Whole sign-off
  from a clean checkout, run 1*). Its DEF and netlists equal the release's
  byte for byte and its GDS by klayout's layout comparison (the files differ
  in the header's date).
* The bench's ``same_key`` run gained a phase that fills the slice's write
  window to its fifth entry (commit 4048efa). It catches slice mutants 13
  and 18, which had survived: the slice's mutant figure is now 93.3%. The
  design, its layouts and every recorded figure are unchanged; sign-off's
  checks that run the bench passed again on both levels with it (*Bench,
  write-window phase, run 1*).
* Unbounded proofs on the slice's RTL (``make model-window-proof``), by
  k-induction and by abc pdr, show that the write window cannot overflow
  from reset under the top's input rules, in the released design and under
  slice mutant 23. The design is unchanged (*Write-window proof, run 1*).

Rebuilding
----------

From a clean checkout, with ``build/`` empty or a link to an empty folder::

   make signoff      # the slice from RTL to GDS, its sign-off, the top, its
                     # sign-off, then the own checks
   make views        # the hand-off views of both levels
   make views-check

``make signoff SIGNOFF_FLAGS=--release`` gives both sign-off runs the
release bars. The flow runs on four threads and repeats exactly at that
count. On the machine that made this release the two levels' flows took
about 2 and 4 minutes, the slice's sign-off about 40 minutes and the top's
95 to 113. The top's synthesis names the slice's views as prerequisites, so
any single target (``make top-gds``, ``make views``, ``make signoff``) builds
both levels in order in one command from an empty folder. Until commit
7c55f53 it found the views by a pattern when make started, and a single
command from an empty folder synthesized the top without them.
