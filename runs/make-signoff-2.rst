Whole sign-off from a clean checkout, run 2
===========================================

The repository's whole sign-off as one command, from a clean checkout into
an empty build folder, with the release bars on both sign-off runs, since
release 1.1 joined it::

   git clone <repository> main && cd main
   ln -s <empty folder> build
   make signoff SIGNOFF_FLAGS=--release

It builds the slice from RTL to GDS with its views, runs the slice's
sign-off, builds release 1.0's top to GDS as the ECO's start, makes release
1.1's top by the ECO, runs the ECO variant's sign-off with the slice's
report just made, then the own checks on release 1.1's top.

Why
---

Release 1.1 was built by ``make eco`` in the working build, on release
1.0's databases built there earlier, and ``make signoff`` had not run as one
command since the ECO joined it. The run shows that the committed command
builds and judges every level in order from nothing, and whether the
release 1.0 top that it builds on the way equals the released one.

First attempt: a missing prerequisite
-------------------------------------

The first attempt, from commit a0f51f4, stopped in the ECO variant's
sign-off::

   FAIL  design       8 of 10 items passed, 66 s
           fail files: 1 named files do not exist: build/eco/model/mqr_ref_pkg.sv
           error bench: the design's bench: there is no file build/eco/model/mqr_ref_pkg.sv

``make eco`` patches only the RTL; the ECO variant's bench and model under
``build/eco`` are patched by ``eco-rtl``, which CI and ``own-checks-eco``
named and ``signoff-eco`` did not. In the working build the files were
there from earlier runs, so no run there had shown it. Commit ba811ec made
``signoff-eco`` depend on ``eco-rtl``; the attempt was stopped, and the
run below began again from an empty folder. Its slice had already passed
its sign-off with the release bars, 29 checks.

Result
------

From a clean checkout of commit ba811ec into an empty folder::

   SIGNOFF PASS risk_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mqr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   own checks: all passed

Both reports give the verdict PASS with ``release`` true and nothing left
unrun; the record check held 23 main figures of the slice and 26 of release
1.1's top within 2% of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
   * - slice: synthesis, equivalence, placement, early sign-off, routing, views, GDS
     - 12:44
     - 4 min
   * - slice sign-off (``--release``)
     - 12:48
     - 37 min (mutants 2,217 s the longest check)
   * - release 1.0's top: synthesis, placement, scan, clock tree, routing, GDS
     - 13:25
     - 3 min
   * - release 1.1's top: patched RTL and bench, synthesis, functional patch, edit, routing, GDS
     - 13:28
     - 3 min
   * - ECO variant's sign-off (``--release``)
     - 13:31
     - 132 min (drc 7,928 s the longest check)
   * - own checks on release 1.1's top
     - 15:44
     - 54 min

The whole command took 3 h 54 min and at most 13.9 GB of memory, and
exited 0.

Other runs shared the machine: two DRC draws of the top on three threads
each until 13:13 (*DRC draws, run 2*), and CI's check of two commits,
13:26 to 13:59 and 14:18 to 14:43, beside the top's build and the ECO
variant's sign-off. The times above are longer than on an idle machine.

Equal to the releases
---------------------

The build inputs that sign-off hashed equal those of the release runs:

* release 1.0's top: synthesized netlist and DEF equal the hashes in the
  release run of *Releases of pahang-mqr*, section Release 1.0, and the
  routed netlist and SPEF equal the working build's, byte for byte. Its GDS
  differs from the released file only in the header's date: klayout's
  layout comparison finds the two identical.
* the slice: synthesized netlist, DEF, LEF and the three Liberty views equal
  the hashes in release 1.0's release runs, and the routed netlists, SPEF
  and SDC files the working build's, byte for byte; the GDS by the layout
  comparison.
* release 1.1's top: the patched RTL and bench, synthesized netlist and DEF
  equal the hashes in release 1.1's release run, and the routed netlist and
  SPEF the working build's; the GDS by the layout comparison.

So the clean build of release 1.0's top, the ECO's start, is the released
one, and the ECO made on it the same release 1.1.

Figures
-------

The sign-off figures equal those of the deciding runs: setup slack +70.9
ps (slice) and +12.0 ps (release 1.1's top) at SS, hold +11.5 and +12.9 ps
at FF, IR drop 0.41% and 1.17%, power 57.76 and 258.35 mW, 17,296 and
15,769 cells at synthesis, 20,412 and 23,705 placed, 84,915 over all
levels, mutants 93.3% / 85% (slice) and 93.3% / 95% (top), 0.893 legs a
cycle, decision and header latency 11 and 13 cycles, halt bound 2 cycles,
halted legs 0.667 a cycle, and the ECO's size 623 cells added, 260 swept,
77 resized, 1 moved, 1,850 nets rerouted.

The own checks on release 1.1's top (``make own-checks-eco``: flat timing,
skew, the budget comparison, four-state reset, scan shift, targets, SLVT
share, idle power at TT and the IR sum) gave the figures of *Own checks, run
5*: no negative flat slack at any slice copy in either mode at SS and FF
(boundary hold at least 56.7 ps at FF), skew 33.2 ps at SS and 36.5 ps at
FF, every slice port group within its budget, 600 reset cycles with no
unknown output, 25,279 scan flops flushed, SLVT 2.91% and 2.88%, idle power
3.78% at TT (1.672 against 44.248 mW), IR drop 1.580% over both levels.
The idle power at SS and release 1.0's top's sign-off (``make
signoff-top``) are separate targets and were not part of this run; release
1.0's top stands from its release run.
