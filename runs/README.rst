Runs
====

One row for each run that decided something, newest last. Slack is the flow's
own at SS for setup and FF for hold, with ideal clocks before the clock tree
and extracted wires after routing, unless the record says sign-off. Area is
the standard-cell area, or the utilization where only that was recorded.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``risk_slice-place-1`` (WRITE_WINDOW 4, 15,498 cells)
     - placed
     - +95.6
     - 0
     - not timed
     - not routed
     - not routed
     - 53% of 90.3 x 210.1 um
   * - ``risk_slice-place-2`` (WRITE_WINDOW 6, 17,312 cells)
     - placed
     - +114.0
     - 0
     - not timed
     - 0 (trial global route)
     - not routed
     - 52.6% of 94.9 x 210.1 um core
   * - ``risk_slice-route-0``
     - routed, GDS
     - +71.4
     - 0
     - +11.5
     - 0
     - 2 router markers
     - 10,612 um2 with SRAMs, 53%
   * - :doc:`risk_slice-route-1`
     - routed, GDS, whole sign-off
     - +46.2 (sign-off)
     - 0
     - +13.2 (sign-off)
     - 0
     - 0 router markers, drc passed
     - 3,519 um2 of cells
   * - :doc:`mqr_top-place-1`
     - placed
     - +70.9
     - 0
     - not timed
     - 3 tracks (trial global route)
     - not routed
     - 19,531 cells, SLVT 2.9%
   * - :doc:`risk_slice-signoff-2`
     - routed, GDS, whole sign-off (26 pass, mutants fail)
     - +46.2 (sign-off)
     - 0
     - +13.2 (sign-off)
     - 0
     - 0, drc passed
     - 3,519 um2 of cells
   * - :doc:`mqr_top-route-1`
     - routed, GDS, whole sign-off (23 pass; structure, crossings fixed after; power and ir not run; levels)
     - +46.6 (sign-off)
     - 0
     - +11.5 (sign-off)
     - 2 tracks (final global route)
     - 0 router markers, drc passed
     - 4,004 um2 of cells
   * - :doc:`risk_slice-signoff-3`
     - whole sign-off, SIGNOFF PASS
     - +46.2 (sign-off)
     - 0
     - +13.2 (sign-off)
     - 0
     - 0, drc passed
     - 3,519 um2 of cells
   * - :doc:`mqr_top-signoff-2`
     - whole sign-off of routed run 1 (26 pass; power and ir measured, pending rows then removed; levels, record)
     - +46.6 (sign-off)
     - 0
     - +11.5 (sign-off)
     - as routed run 1
     - 0, drc passed
     - 4,004 um2 of cells
   * - :doc:`mqr_top-route-2`
     - routed, clock gates at the top
     - +50.9
     - 0
     - +2.9
     - not recorded
     - 0 router markers
     - 64% utilization
   * - :doc:`risk_slice-signoff-5`
     - rebuilt on the flat budgets, whole sign-off, SIGNOFF PASS
     - +84.9 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 1 track (final global route)
     - 0, drc passed
     - 3,536 um2 of cells
   * - :doc:`mqr_top-signoff-3`
     - routed run 3, whole sign-off (28 pass; levels failed on the slice's report, passes alone)
     - +76.7 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 1 track (final global route)
     - 0, drc passed
     - 3,606 um2 of cells
   * - :doc:`own-checks-2`
     - own checks on routed run 3, all pass
     - no negative flat slack
     - 0
     - no negative flat slack
     - not applicable
     - not applicable
     - not applicable
   * - :doc:`risk_slice-signoff-6`
     - rebuilt on the reset budget of 430 ps, whole sign-off, SIGNOFF PASS
     - +70.9 (sign-off)
     - 0
     - +11.5 (sign-off)
     - 4 tracks (final global route)
     - 0, drc passed
     - 3,531 um2 of cells
   * - :doc:`mqr_top-signoff-4`
     - rebuilt on that slice, whole sign-off, SIGNOFF PASS
     - +80.8 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 2 tracks (final global route)
     - 0, drc passed
     - 3,704 um2 of cells
   * - :doc:`own-checks-3`
     - own checks on sign-off run 4; all pass but the slice budget comparison
     - no negative flat slack
     - 0
     - no negative flat slack
     - not applicable
     - not applicable
     - not applicable
   * - :doc:`mqr_top-signoff-5`
     - slice-input registers over their pins, second repair round; whole sign-off, SIGNOFF PASS
     - +29.8 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 1 track (first global route)
     - 0, drc passed
     - 3,691 um2 of cells
   * - :doc:`own-checks-4`
     - own checks on sign-off run 5, all pass
     - no negative flat slack
     - 0
     - no negative flat slack
     - not applicable
     - not applicable
     - not applicable
   * - ``mqr_top`` release run (*Releases of pahang-mqr*, section Release 1.0)
     - the layout of sign-off run 5 with the release bars, SIGNOFF PASS, record 24 of 24
     - +29.8 (sign-off)
     - 0
     - +8.8 (sign-off)
     - as sign-off run 5
     - 0, drc passed
     - 3,691 um2 of cells
   * - :doc:`bench-window-1`
     - write-window phase in the bench; bench, coverage, mutants, gatesim and power again on both levels (partial runs, all pass); slice mutants 93.3%
     - as the runs above
     - 0
     - as the runs above
     - not applicable
     - not applicable
     - unchanged
   * - :doc:`make-signoff-1`
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout into an empty build: both levels SIGNOFF PASS with the release bars, own checks all pass
     - +70.9 / +29.8 (sign-off)
     - 0
     - +11.5 / +8.8 (sign-off)
     - as the runs above
     - 0, drc passed
     - 3,531 / 3,691 um2 of cells
   * - :doc:`window-proof-1`
     - unbounded proofs on the slice's RTL: no write-window overflow in the design or under slice mutant 23
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - unchanged
   * - :doc:`mqr_top_eco-signoff-1` ECO run 1 (whole cones)
     - release 1.1's top routed by the ECO; sign-off setup -1.2 ps and clock slew 129 ps (partial runs)
     - -1.2 (sign-off)
     - -0.0012 ns
     - +38.3 at SS, +12.8 at FF (sign-off)
     - not applicable
     - 0
     - 1,045 cells added, 737 swept
   * - :doc:`mqr_top_eco-signoff-1` ECO run 2 (pins moved, scratch folder)
     - routed; logic checks and timing pass, clock slew 129 ps
     - +8.2 (sign-off)
     - 0
     - +12.8 (sign-off)
     - not applicable
     - 0
     - 652 cells added, 260 swept
   * - :doc:`mqr_top_eco-signoff-1` (release 1.1)
     - ECO run 3 routed; SIGNOFF PASS, 30 checks, frozen against release 1.0, figures recorded
     - +12.0 (sign-off)
     - 0
     - +12.9 (sign-off)
     - not applicable
     - 0, drc passed
     - 3,723 um2 of cells; 623 added, 260 swept
   * - :doc:`own-checks-5`
     - every own check on release 1.1's top passes; idle 3.78%, broken down against release 1.0
     - no negative flat slack
     - 0
     - boundary hold >= 56.8 at FF
     - not applicable
     - not applicable
     - unchanged
   * - :doc:`drc-draws-1`
     - two more DRC draws at each level (slice and release 1.1's top), all pass
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 0 on every draw
     - unchanged
   * - ``mqr_top_eco`` release run (*Releases of pahang-mqr*, section Release 1.1)
     - the layout of sign-off run 1 with the release bars, SIGNOFF PASS, 31 checks, record 26 of 26
     - +12.0 (sign-off)
     - 0
     - +12.9 (sign-off)
     - as sign-off run 1
     - 0, drc passed
     - 3,723 um2 of cells
   * - :doc:`drc-draws-2`
     - two more DRC draws at each level, all pass; every window of the ten draws placed: 86 of the slice's 220 windows (74 of 95 with logic) and 772 of the top's 1,440 (379 of 592 with logic) checked
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 0 on every draw
     - unchanged
   * - :doc:`make-signoff-2`
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ba811ec into an empty build: slice and release 1.1's top SIGNOFF PASS with the release bars, own checks on release 1.1 all pass, release 1.0's top rebuilt equal to the released one (first attempt stopped on a missing make prerequisite)
     - +70.9 / +12.0 (sign-off)
     - 0
     - +11.5 / +12.9 (sign-off)
     - as the runs above
     - 0, drc passed
     - 3,531 / 3,723 um2 of cells
   * - :doc:`pins-2v0-1v1`
     - release 1.1's abstracts rebuilt from its commit against release 2.0's: the slice equal; the first top moved 352 pins along their edges, the top placed from release 1.1's pin list equal
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - unchanged outlines
   * - :doc:`risk_slice-signoff-7`
     - release 2.0's slice with 32 spare islands, SIGNOFF PASS, figures recorded; with the release bars, SIGNOFF PASS, 29 checks, record 27 of 27
     - +70.3 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0, drc passed
     - 3,605 um2 of cells, 75.1 of them spares
   * - :doc:`mqr_top-signoff-6`
     - release 2.0's top with 57 spare islands and release 1.1's pins, SIGNOFF PASS with the slice's report, figures recorded
     - +78.2 (sign-off)
     - 0
     - +9.3 (sign-off)
     - 0
     - 0, drc passed
     - 3,749 um2 of cells, 128.0 of them spares
   * - :doc:`own-checks-6`
     - every own check on release 2.0 passes, the spare inventory among them; idle 3.27% over the workload's traffic window (release 1.1: 3.48%)
     - no negative flat slack
     - 0
     - boundary hold >= 39.4 at FF
     - not applicable
     - not applicable
     - unchanged
   * - :doc:`eco-metal-only-1`
     - metal-only ECO trial on release 2.0's top (STATUS.READY inverted): five spares, 20 nets rerouted, frozen with base layers and equivalence against the trial RTL pass; repeated on the final top
     - +78.2 (sign-off, trial)
     - 0
     - +9.3 (sign-off, trial)
     - not applicable
     - 0 router violations
     - no cell added
   * - :doc:`eco-metal-only-2`
     - the same trial after the patch generator's one-pin rewire: one pin moved, no spare, 2 nets rerouted; frozen, equivalence and the register proof against the trial RTL pass
     - +78.2 (sign-off, trial)
     - 0
     - +9.3 (sign-off, trial)
     - not applicable
     - 0 router violations
     - no cell added
   * - :doc:`make-signoff-3`
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 756d384 into an empty build: both levels of release 2.0 SIGNOFF PASS with the release bars, own checks all pass, layouts byte for byte the working build's
     - +70.3 slice, +78.2 top (sign-off)
     - 0
     - +5.4 slice, +9.3 top (sign-off)
     - 0
     - 0, drc passed
     - unchanged
   * - :doc:`drc-draws-3`
     - further DRC draws on release 2.0, all pass: slice 75 of 220 windows (69 of 107 with logic) over three draws, top 766 of 1,440 (418 of 690 with logic) over five
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 0 on every draw
     - unchanged
   * - :doc:`bench-repairs-1`
     - the bench's new cases on release 2.0's RTL and on release 2.1's: cut record writes, cut CONTROL writes with legs streaming and contended headers fail on 2.0 (header 22) and pass on 2.1 (header 13)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - :doc:`risk_slice-signoff-8`
     - release 2.0's slice built again at release 2.1, bench figures and power recorded, then SIGNOFF PASS with the release bars, 29 checks, record 27 of 27
     - +70.3 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0, drc passed
     - 3,605 um2 of cells, unchanged
   * - :doc:`mqr_top-signoff-7`
     - release 2.1's top from RTL, moved figures recorded, then SIGNOFF PASS with the release bars, 30 checks, record 28 of 28
     - +50.4 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0, drc passed
     - 4,277 um2 of cells, 128.0 of them spares
   * - :doc:`own-checks-7`
     - every own check on release 2.1 passes, the spare inventory among them; idle 3.31% over the workload's traffic window
     - no negative flat slack
     - 0
     - boundary hold >= 44.0 at FF
     - not applicable
     - not applicable
     - unchanged
   * - :doc:`drc-draws-4`
     - DRC draws on release 2.1's new top, all pass: 753 of 1,440 windows (421 of 694 with logic) over five draws
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 0 on every draw
     - unchanged
   * - :doc:`bench-repairs-2`
     - the bench's new cases on release 2.1's RTL and on release 2.2's: headers of one-bank messages with fills and record accesses (release 2.1: 19, release 2.2: 13) and the halt bound of writes of 1 from the data phase (10 and 2)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - :doc:`risk_slice-signoff-9`
     - release 2.0's slice at release 2.2, bench figures and power recorded, then SIGNOFF PASS with the release bars, 29 checks, record 27 of 27
     - +70.3 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0, drc passed
     - 3,605 um2 of cells, unchanged
   * - :doc:`mqr_top-signoff-8`
     - release 2.2's top from RTL after two trial layouts judged by slack alone, moved figures recorded, then SIGNOFF PASS with the release bars, 30 checks, record 28 of 28
     - +49.3 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0, drc passed
     - 4,385 um2 of cells, spares included
   * - :doc:`own-checks-8`
     - every own check on release 2.2 passes, the spare inventory among them; idle 3.21% over the workload's traffic window
     - no negative flat slack
     - 0
     - boundary hold >= 47.1 at FF
     - not applicable
     - not applicable
     - unchanged
   * - :doc:`drc-draws-5`
     - DRC draws on release 2.2's new top, all pass: 747 of 1,440 windows (415 of 692 with logic) over five draws
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 0 on every draw
     - unchanged
   * - :doc:`bench-access-1`
     - the bench's record-access phase: bench, coverage, mutants and gatesim of both levels again on the layouts of release 2.2
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - unchanged
   * - :doc:`bench-credits-1`
     - the bench's credits phases on release 2.2's RTL and on release 2.3's: leg_credit_at_dispatch fails on release 2.2 (143 times as a run of their own, 140 at the end of same_key) and never on release 2.3; headers 15 with up to 21 legs one cycle behind their key
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - :doc:`own-checks-9`
     - every own check on release 2.3 passes, the spare inventory among them; idle 4.03% over the workload's traffic window
     - no negative flat slack
     - 0
     - boundary hold >= 41.6 at FF
     - not applicable
     - not applicable
     - unchanged
   * - :doc:`risk_slice-signoff-10`
     - release 2.0's slice at release 2.3: a first release run failed on mutants (83.3%), a second on its bench's 13 runs; the credits phases moved into same_key, then SIGNOFF PASS with the release bars, 29 checks, record 29 of 29
     - +70.3 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0, drc passed
     - 3,605 um2 of cells, unchanged
   * - :doc:`mqr_top-signoff-9`
     - release 2.3's top from RTL after one trial layout that missed setup by 74.9 ps, moved figures recorded, then SIGNOFF PASS with the release bars, 30 checks, record 30 of 30
     - +39.2 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0, drc passed
     - 4,446 um2 of cells, spares included
   * - :doc:`drc-draws-6`
     - DRC draws on release 2.3's new top, all pass: 749 of 1,440 windows (423 of 702 with logic) over five draws
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - 0 on every draw
     - unchanged
