Metal-only ECO, trial run 2
===========================

The same trial change as *Metal-only ECO, trial run 1* (STATUS bit 0,
READY, inverted in the AHB slave's read data), on the same copy of release
2.0's final top (``final.def`` sha256 begins ``a73b9a2451ab``), after the
patch generator learned to rewire a root's old cone (commit fd878bd).

Cause and fix
-------------

In run 1 the restricted synthesis built the read-data cone from other
gates than the routed netlist has, so the generator copied five cells of
it onto spares (three AO22x1, a NAND2x1 and an INVx2) and left three old
gates dead. The old cone already holds both READY and its complement, so a
move of one pin does the change.

Before it copies a changed root's new cone, the generator now tries to
move one input pin of the old cone, up to six gate levels below the root,
onto a net that the database carries, plain or through one new inverter.
Only pins whose change reaches no load outside the cone are tried, so no
other root can change. The 4,096 random bits a net could not tell the
candidates apart here, because random values never reach the status
address. One more 64-bit word a net holds the solver's counterexamples,
and each refused candidate adds its own. The move taken is proved by the
solver against the new netlist under the register's enable.

Result
------

The stage ran with run 1's settings into an empty trial folder, then the
trial's sign-off configuration, on three threads::

   make eco-metal ECO_BUILD=build/eco-trial2 ECO_SOURCE=build/eco-trial2/source \
     ECO_START_DIR=build/eco-trial/start ECO_RTL_PATCH=tests/cases/eco_trial/rtl.patch ...
   signoff run <trial configuration> -j 3 \
     --only frozen,equiv,rtl,structure,placement,routing,slack --out build/eco-trial2/signoff

The restricted synthesis gave a netlist byte for byte run 1's. From the
generator's report::

   roots rewired in their old cone: 1
     register u_ahb_slave.HRDATA[0]$_DFFE_PP_ data: _25097_/B3 from _08055_ to _02309_,
     level 2 under the root, proved at candidate 2
   cells to add: 0
   solver answers: 4 sat, 2341 unsat

The patch is two lines, ``disconnect_pin _08055_ _25097_/B3`` and
``connect_pin _02309_ _25097_/B3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (final top)
     - Run 2
   * - Spare cells used
     - 5
     - 0
   * - Cells left dead
     - 3
     - 0
   * - Nets routed again
     - 20
     - 2
   * - New wire (um), vias
     - 482, 438
     - 14, 30
   * - Router violations, rule check around the change
     - 0, 0
     - 0, 0
   * - Setup at SS, hold at FF, whole design (ps)
     - +78.2, +9.3
     - +78.2, +9.3

The worst paths through the two touched nets, from the stage's report::

   _02309_   3550.7  u_ahb_slave.HRESP$_DFFE_PP_/D   29.1  u_ahb_slave.u_ack_sync.stage2$_DFF_P_/SI
   _08055_   3550.7  u_ahb_slave.HRESP$_DFFE_PP_/D   72.8  u_ahb_slave.state[0]$_DFFE_PP_/D

Sign-off of the trial configuration::

   PASS  structure    7 of 7 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  rtl          6 of 6 items passed, 162 s
   PASS  frozen       6 of 6 items passed, 282 s
   PASS  placement    4 of 4 items passed, 468 s
   PASS  slack        36 of 36 items passed, 774 s
   PASS  routing      5 of 5 items passed, 916 s

The frozen check counted 0 cells added, removed, resized or moved and 2
nets rerouted, and the rtl check proved all 5,343 registers against the
trial RTL. A second run of the stage gave the same patch, mapped DEF,
final DEF and netlist.

Checks of the generator
-----------------------

* ``tests/cases/eco_trial/rewire_cases.sh`` holds four small netlist pairs:
  a plain move, a move through one inverter, a gate that repeats an input,
  and a shared gate whose move would change another register. It passes
  with the new generator, fails with the previous one, and fails on a copy
  of the new one without the rule that keeps a move inside the cone.
* The trial's five stop cases (``run_cases.sh``) now add a gate of their
  own, since the patch has none: each stage stopped as expected.
* Three further changes went through the generator alone. Inverting
  HALTED gave a rewire with no new cell; inverting ``control_value`` and
  ANDing READY with HALTED found no one-pin move and gave the same patch
  as before.

Open points
-----------

* The trial no longer maps a cell onto a spare, so spare mapping and tie
  handling are exercised here only by the stop cases. Run 1 remains the
  record of a patch on spares.
* The generator's own proof covers the changed roots only. A move that
  leaked to another root would be caught by sign-off's equivalence and
  register checks, not by the generator, which relies on the cone rule and
  its test case.
* Up to 16 solver calls a root, each with a 30 s limit; the cost on a
  large change has not been measured.
* Moves of two different pins, spare flops and clock gates are not tried.
* Not run on the trial layout: bench, gate simulation, drc, lvs, antenna,
  power and IR.
