Whole sign-off from a clean checkout, run 3
===========================================

Release 2.0's whole sign-off as one command, from a clean checkout into an
empty build folder, with the release bars on both sign-off runs::

   git clone <repository> main && cd main
   ln -s <empty folder> build
   make signoff SIGNOFF_FLAGS=--release

It builds the slice from RTL to GDS with its views, runs the slice's
sign-off beside the top's layout, then the top's sign-off with the slice's
report, then every own check, the spare inventory among them. There is no
RTL patch step since release 1.1's function was folded into the sources.

Why
---

Both levels of release 2.0 were laid out and signed off in the working
build, stage by stage (*risk_slice, sign-off run 7*, *mqr_top, sign-off
run 6*). This run shows that the committed command builds and judges every
level in order from nothing, and that its layouts equal the ones that
those records judged.

Result
------

From a clean checkout of commit 756d384 into an empty folder, on this
machine (15 cores)::

   SIGNOFF PASS risk_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mqr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks: all passed

Both reports give the verdict PASS with ``release`` true and nothing left
unrun. The record check held 27 main figures of the slice and 28 of the
top within 2% of ``runs/signoff.csv``. The main figures equal the working
build's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup slack at SS (ps)
     - +70.3
     - +78.2
   * - Hold slack at FF (ps)
     - +5.4
     - +9.3
   * - Cells at synthesis, placed
     - 17,296, 20,895
     - 15,695, 23,505
   * - Die area (um2)
     - 20,342.4
     - 140,093.9
   * - IR drop
     - 0.49%
     - 1.13%
   * - Mutants caught, all and control
     - 93.3%, 85%
     - 93.3%, 95%
   * - DRC violations on the sign-off draw
     - 0
     - 0

The own checks gave the figures of *Own checks, run 6*: no negative flat
slack in either mode at SS or FF and boundary hold of at least 39.4 ps,
skew 31.3 ps at SS and 34.2 ps at FF on ``clk``, SLVT 2.68% in the slice
and 4.96% at the top, idle power 3.27% of the workload's (1.574 mW), IR
drop 1.62% over both levels, and the spare inventory of both levels
complete (slice 32 islands, 2.08% of cell area, farthest register 18.7 um;
top 57 islands, 3.41%, 22.9 um).

The layouts are those of the working build. Every file compared below is
byte for byte the same, and the GDS files, whose bytes differ in their
time stamps, have no difference in cells, layers or shapes under
KLayout's layout comparison:

.. list-table::
   :header-rows: 1

   * - Level
     - Files equal byte for byte
     - ``final.def`` sha256
   * - slice
     - ``synth.v``, ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``spares.tsv``, the SS, TT and FF Liberty views, the LEF abstract, the view netlist
     - ``b45984292ebe``
   * - top
     - ``synth.v``, ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``spares.tsv``
     - ``a73b9a2451ab``

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
   * - slice: synthesis, equivalence, placement, early sign-off, routing, views, GDS
     - 23:33
     - 3 min
   * - top: synthesis, placement, scan, clock tree, routing, GDS (beside the slice's sign-off)
     - 23:36
     - 2 min
   * - slice sign-off (``--release``)
     - 23:36
     - 59 min (mutants 3,520 s the longest check)
   * - top sign-off (``--release``)
     - 00:35
     - 114 min (drc 6,865 s the longest check)
   * - own checks
     - 02:29
     - 47 min

The command took 3 h 42 min in all (13,349 s). The sign-off runs shared the machine with the top's further DRC draws
(*DRC draws, run 3*), two at a time on four threads each, and for 17
minutes with a CI run, so the times are longer than on an idle machine.

What was not run
----------------

* CI's own steps are not part of ``make signoff``; CI ran apart on a clean
  clone of a later commit that changes only documents and the ECO tools.
* The top's further DRC draws ran on the working build's GDS, which this
  run shows equal to the one that it built.
