Metal-only ECO, trial run 1
===========================

Release 2.0's top carries 57 islands of spare cells so that a later fix can
be made in metal alone. This run tries the metal-only stage once on a copy
of release 2.0's routed top, with a small trial change that is not
released. The change inverts STATUS bit 0 (READY) of the AHB slave in a
copy of the RTL (``tests/cases/eco_trial/rtl.patch``), a one-gate change.

The start is the routed top of 25 December, 18:46, copied with its
synthesized netlist, inventory, reports and the slice views it was routed
with into ``build/eco-trial/start/`` (``final.def`` sha256 begins
``f180e70ba6d7``). The top in ``build/mqr_top`` has been rebuilt since, and
nothing there was written by this run. The stage ran as::

   make eco-metal ECO_BUILD=build/eco-trial ECO_SOURCE=build/eco-trial/source \
     ECO_START_DIR=build/eco-trial/start ECO_RTL_PATCH=tests/cases/eco_trial/rtl.patch \
     SLICE_LEF=build/eco-trial/start/slice/risk_slice.lef ...
   signoff run tests/cases/eco_trial/mqr_top_eco_trial.toml -j 4 \
     --only frozen,equiv,rtl,structure,placement,routing,slack --out build/eco-trial/signoff

The trial's sign-off configuration is ``mqr_top.toml`` with the trial's
files, the patched RTL as its design and a ``[frozen]`` table against the
start DEF that keeps ports, pins, pin order, outline, base layers and
placement. It is not in CI.

Stages
------

Synthesis of the patched RTL, restricted to the islands' masters, gave
21,303 cells where the release's own synthesis gave 15,701 (5,339
registers in both). The patch generator then found one changed root, the
data of ``u_ahb_slave.HRDATA[0]``, and 912 spare cells left out of the
database. Because the restricted netlist builds that cone from other
gates, the patch copies it down to nets that the start already carries:
five cells (three AO22x1, a NAND2x1 and an INVx2) and the register's D pin
moved. The old cone (``_25095_``, ``_25097_``, ``_25098_``) is left dead.

The mapping stage put each new gate on the nearest free spare of its
master, measured from the mean of the placed pins on its nets:

.. list-table::
   :header-rows: 1

   * - Patch cell
     - Spare
     - Master
     - Ideal place (um)
     - Distance (um, Manhattan)
   * - ``eco_cell_9``
     - ``spare_53_ao22``
     - AO22x1
     - 230.2, 272.3
     - 20.27
   * - ``eco_cell_7``
     - ``spare_22_ao22``
     - AO22x1
     - 231.4, 274.1
     - 20.18
   * - ``eco_cell_5``
     - ``spare_20_ao22``
     - AO22x1
     - 232.7, 273.3
     - 25.23
   * - ``eco_cell_3``
     - ``spare_20_nand1``
     - NAND2x1
     - 231.2, 269.9
     - 18.56
   * - ``eco_cell_1``
     - ``spare_20_inv1``
     - INVx2
     - 230.4, 264.2
     - 13.52

Each island holds one AO22x1, so the three AO22 gates went to three
islands. The reach is 60 um, twice the register-to-island rule. The swept
gates stay in place as they are, inputs on their old nets, and
``_25098_`` drives nothing now. Removing or tying them would change base
cells or route more nets, and their input load is the one the start was
timed with.

The routing stage held 24,331 nets as special wiring and routed the 20
touched nets again:

* new: ``eco_net_2``, ``eco_net_4``, ``eco_net_6``, ``eco_net_8``, ``eco_net_10``
* tie nets: ``spare_20_tielo``, ``spare_22_tielo``, ``spare_53_tielo``
* start nets with a new load: ``_02309_``, ``_07510_``, ``_07512_``,
  ``_08051_``, ``_08069_``, ``_08072_``, ``_11885_``, ``_11886_``,
  ``_14979_``, ``_14981_``, ``net2386``
* the old D net, now without a load or wire: ``_14983_``

The router ended with no violation (428 um of new wire, 467 vias), the rule
check around the change found none, and every start cell,
fill included, kept its master, place and orientation. In the DEF the
1,354,525 components are byte for byte the start's, and only the 20
touched nets differ in NETS.

Timing of the touched paths
---------------------------

From the router's extraction, before and after the change. Setup is at SS,
hold at FF, each the worst path through the net.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup before (ps)
     - Setup after (ps)
     - Hold before (ps)
     - Hold after (ps)
   * - into ``u_ahb_slave.HRDATA[0]`` (D net)
     - +760.7
     - +704.9
     - +42.6
     - +82.1
   * - through ``net2386`` (worst hold, to ``cfg_wdata[0]``)
     - +1,681.5
     - +1,608.0
     - +13.8
     - +15.1
   * - through ``_11885_`` (worst setup, to ``u_halt_sync.stage1``)
     - +769.8
     - +779.9
     - +75.4
     - +73.9
   * - whole design
     - +53.5
     - +53.5
     - +8.6
     - +8.6

The slowest new path runs from ``u_cfg_bridge.cfg_rdata[0]`` through three
spares to ``HRDATA[0]``, 288 ps at SS against the 1,034 ps bound between the
clocks.

Sign-off
--------

::

   PASS  structure    7 of 7 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  rtl          6 of 6 items passed, 245 s
   PASS  frozen       6 of 6 items passed, 370 s
   PASS  slack        36 of 36 items passed, 752 s
   PASS  placement    4 of 4 items passed, 824 s
   PASS  routing      5 of 5 items passed, 1136 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   SIGNOFF PARTIAL mqr_top_eco_trial (not signed off): 7 passed

The frozen check counted 0 cells added, removed, resized or moved and 20
nets rerouted. Setup slack is +50.6 ps and hold +8.7 ps. The rtl check
proved all 5,343 registers' next states against the trial RTL. The same
check against release 2.0's own RTL failed on exactly one register,
``u_ahb_slave.HRDATA[0]``, so the change is in the layout.

Cause and fix during the run
----------------------------

The first route passed the clock net ``clknet_leaf_2_fab_clk`` at 24 nm on
M4 (net ``_14981_``), where the clock's non-default rule asks for 48 nm.
Held wiring is special and carries no such rule, and sign-off's routing
check does not hold that rule either (its note above). The router's own
rule check gave a warning only (*Tools*, section Metal-only ECO). Widening
the held clock shapes by the difference instead left 6,662 router
violations, two of them metal past the die's edge. The stage now routes
the touched nets under the clock's rule, takes it off afterwards, and
checks every new wire against the held clock nets' spacing. On the first
route's layout that check stopped the stage with five faults, all on
``_14981_``, and on the final route it passed.

Spares in the functional ECO
----------------------------

The release's patch generator stopped on the start's spares, as it traced
every register's clock::

   functional_patch: database: clock net spare_00_tielo is driven by spare_00_tie (TIELOx1_ASAP7_75t_R)

The generator now leaves ``spare_*`` out of registers, clock gates and the
sweep, and the edit and routing stages check the spares against an ECO's
own inventory. A functional ECO of the same change, run through ``make
eco-route`` in a scratch folder from the same start, ended with all 912
spares as placed at both stages, 0 cells added and 2 nets routed again.

Repeat on the final top
-----------------------

The start above predates the top's pin fix (*Pins and outline, release 2.0
against release 1.1*), after which the top was placed and routed again.
The same commands ran once more on a copy of the final top, the one that
release 2.0's sign-off judges (``final.def`` sha256 begins
``a73b9a2451ab``), in an empty trial build folder.
The patch was the same five cells, mapped onto the same islands:

.. list-table::
   :header-rows: 1

   * - Patch cell
     - Spare
     - Distance (um, Manhattan)
   * - ``eco_cell_9``
     - ``spare_20_ao22``
     - 14.97
   * - ``eco_cell_7``
     - ``spare_53_ao22``
     - 26.85
   * - ``eco_cell_5``
     - ``spare_22_ao22``
     - 27.32
   * - ``eco_cell_3``
     - ``spare_20_nand1``
     - 17.33
   * - ``eco_cell_1``
     - ``spare_20_inv1``
     - 10.23

The route touched 20 nets and left no router violation, and the rule check
around the change found none. The sign-off run of the trial configuration
(``--only frozen,equiv,rtl,structure,placement,routing,slack``) passed all
seven groups: frozen with 0 cells added, removed, resized or moved and 20
nets rerouted, equivalence and the register proof against the trial RTL,
setup slack +78.2 ps at SS and hold slack +9.3 ps at FF. The worst touched
paths, from the stage's report at SS and FF::

   _14981_       641.5  u_ahb_slave.HRDATA[0]$_DFFE_PP_/D  (setup, ps)
   eco_net_2     641.5  u_ahb_slave.HRDATA[0]$_DFFE_PP_/D   79.0 (hold, ps)
   net2448      1571.9  u_ahb_slave.HRDATA[0]$_DFFE_PP_/D   18.8  u_ahb_slave.cfg_wdata[0]$_DFFE_PP_/D
   _11885_       794.8  u_halt_sync.stage1$_DFF_P_/D        69.9  u_ahb_slave.control_halt$_DFFE_PP_/D

Misses and open points
----------------------

* For the same change, the release's own synthesis gave a patch of one pin
  move and no new cell (the B3 pin of ``_25097_`` onto the complement of
  its net), as a functional ECO run of it in a scratch folder showed. The
  restricted synthesis cost five spares for what a rewire alone does. The
  stage could try the unrestricted patch first and take the restricted one
  only when that patch needs a master that no island holds.
* The touched nets' segments name the clock's rule as a taper rule in the
  final DEF. Their widths are the layers' defaults. The DEF round trip also
  marks the VDD and VSS pins special; the frozen ports and pins items
  passed.
* The stage stops on a change that adds a register or moves one to another
  clock, and leaves registers that the new netlist lacks in place. Spare
  flops and clock gates are therefore never used yet, and no such change
  was tried.
* A tie-low is mapped onto the nearest island's tie net, which was tried
  only on a doctored patch. The stop conditions (a master without a free
  spare, a spare beyond the reach, a moved base cell, an untied spare, a
  start cell that differs at routing) each stopped the stage on a doctored
  copy of the trial's inputs (``tests/cases/eco_trial/run_cases.sh``, all
  five cases). The clock spacing check was seen to stop only on the first
  route's layout, which a changed copy of the routing script made again.
  The generator stopped on an allowed list without NAND2x1, and synthesis
  on an allowed name that no library holds.
* Not run: the bench and gate simulation (release 2.0's bench checks the
  old READY bit in its STATUS reads), drc and lvs on the GDS that the stage
  wrote, antenna, electrical, clocks, power and the release bars.
