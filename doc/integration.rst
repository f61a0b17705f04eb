Integration notes of pahang-mqr
===============================

pahang-mqr is delivered as the hard block ``mqr_top``, 473.418 x 295.920 um in
ASAP7, built for a main clock of 966.8 MHz. It contains four placements of the
hardened partition ``risk_slice`` in one row along its south edge, each
94.770 x 214.65 um, and two ring-buffer SRAMs in a strip along its east edge.
Each slice holds six SRAMs, so the block holds 26. The ports and registers are
specified in *Interface of pahang-mqr*, and the floorplan, clocks and budgets
are derived in *Plan of pahang-mqr*.

The block is not signed off. The slice has been routed and taken through the
whole sign-off once (*risk_slice, routed run 1*). The top has been placed
(*mqr_top, placed run 1*) but has no clock tree or routing yet. Every view of
the top beyond its placed netlist is therefore still to be built.

Hand-off views
--------------

Each view is built by make from a clean checkout. The targets are defined in
the Makefiles under ``tools/``, which the root ``Makefile`` includes, and the
files are written under ``build/``. The slice's views must exist before the
top's synthesis, and the slice's routing report before the top's clock tree.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Target
     - File
     - State
   * - GDS
     - slice
     - ``slice-gds``
     - ``build/risk_slice/final.gds``
     - built in routed run 1
   * - LEF abstract
     - slice
     - ``slice-views``
     - ``build/risk_slice/views/risk_slice.lef``
     - built in routed run 1
   * - Liberty, SS and FF
     - slice
     - ``slice-views``
     - ``build/risk_slice/views/risk_slice_ss.lib``, ``risk_slice_ff.lib``
     - built in routed run 1
   * - netlist
     - slice
     - ``slice-views``
     - ``build/risk_slice/views/risk_slice.v``
     - built in routed run 1
   * - SPEF
     - slice
     - ``slice-route``
     - ``build/risk_slice/final.spef``
     - built in routed run 1
   * - SDC
     - slice
     - in the repository
     - ``constraints/risk_slice.sdc``
     - both modes
   * - netlist, placed
     - top
     - ``top-place``
     - ``build/mqr_top/6_place.v``
     - built in placed run 1
   * - netlist, DEF and SPEF, routed
     - top
     - ``top-route``
     - ``build/mqr_top/final.v``, ``final.def``, ``final.spef``
     - built in routed run 1
   * - GDS
     - top
     - ``top-gds``
     - ``build/mqr_top/final.gds``
     - built in routed run 1
   * - SDC
     - top
     - in the repository
     - ``constraints/mqr_top.sdc``
     - all modes
   * - LEF abstract and Liberty
     - top
     - none yet
     -
     - not provided

Both SDC files select the mode from ``SIGNOFF_MODE`` (``func`` or ``shift``).
The top's file also has a ``flow`` mode, used when no mode is named, which
leaves ``scan_en`` free so that the scan paths get hold repair.

Note these points about the views.

* The SRAMs come from the kit as LEF and Liberty only, so their cells are
  empty in both levels' GDS.
* The slice's Liberty views are timing models written from its routed layout,
  one corner a session, and only for SS and FF. Their SDC copies
  (``risk_slice_ss.sdc`` and ``risk_slice_ff.sdc`` next to them) leave out the
  drivers of the ports, because the top adds its own.
* The slice's abstract leaves the strip above its pin row open. The routing
  blockages that kept the slice's own wires out of that strip are removed
  before the abstract is written.
* The slice's SPEF is one extraction, which the flow reads at both corners.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Source
   * - ``clk``
     - 1.0343 ns (966.8 MHz)
     - 10 ns
     - three times the MAC's 322.27 MHz reference
   * - ``fab_clk``
     - 4.0 ns (250 MHz)
     - 10 ns
     - the AHB clock (HCLK)

The two clocks are asynchronous. The top's SDC bounds each path between them
by a datapath-only maximum delay of one ``clk`` period and checks no hold
across them, because each such path ends in a two-flop synchronizer or carries
handshake data that is held until the synchronized control bit takes it. The
chip's constraints must not time these paths as synchronous.

Both clocks carry 30 ps of setup and 8 ps of hold uncertainty. The inputs are
taken as driven by a ``BUFx4``, and each port sees 4 fF outside the block. ``clk`` enters at the middle of the north edge.

Each slice's clock passes a root clock gate in the band above its clock pin.
The gate opens on a dispatch to the slice and closes 16 cycles after the slice
goes idle, and ``scan_en`` opens all four gates in ``shift``.

Clock plan between the levels
-----------------------------

The slice has its own clock tree, and the top's tree delivers each slice clock
pin early by the slice's insertion delay *L*\ :sub:`s`, so that slice and top
registers see the same mean arrival. The top's clock tree step reads
*L*\ :sub:`s` at SS and FF from the report of the slice's routing step
(``build/risk_slice/reports/10_route.latency.rpt``). A rebuilt slice thus
carries its own figure into the top without an edit.

In routed run 1 the slice's tree had 18.7 ps of skew against its allocation of
40 ps. Sign-off measured *L*\ :sub:`s` at 226.5 ps at SS and 130.8 ps at FF,
and the routing step's report, which the top reads, gives 231.0 and 133.4 ps.
The skew limit of 100 ps across both levels (*Plan of pahang-mqr*, section
Insertion delay and skew) is met: flat analysis of both routed levels gives
22.1 ps at SS and 21.0 ps at FF over every register (*Own checks, run 1*).

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Synchronizer
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - ``u_main_reset_sync``, two flops
   * - ``fab_rst_n``
     - ``fab_clk``
     - 4 ``fab_clk`` cycles
     - ``u_fab_reset_sync``, two flops

Both resets are active low and may be asserted and released at any time. Each
synchronizer samples its reset pin as data, so all other flops see a
synchronous reset. The clock of a domain must therefore run while its reset is
asserted, and the outputs reach their idle values from the fifth edge after the
pin falls. The main reset reaches the slices through one band register.

After ``rst_n`` rises, the records of all instruments are cleared, and
``leg_ready`` and ``fill_ready`` rise 256 to 300 ``clk`` cycles later. Software
on the AHB side polls READY in the STATUS register (address 0x10000) before its
first record access. The effect of each reset is given in *Interface of
pahang-mqr*, section Resets.

The reset pins are bounded to the first synchronizer stage by one ``clk``
period and have no hold check. The second stage takes up the metastability.

Power
-----

The block has one supply, VDD and VSS, with its pins on M9. The top's grid
carries power on M8 and M9 from a bump array of 19 x 6 bumps at a pitch of
25 um, with VDD and VSS alternating, so each rail's bumps are 50 um apart.
Each slice takes power on its M6 straps, which the top's M8 straps cover and
join through M7.

The static IR-drop limit is 3% of the supply on each rail. The drops of the
two levels add, so the limit is split between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Allocation
     - Measured
   * - top grid, bumps to the slices' M6 straps
     - 2.4%
     - not measured (the sign-off check cannot run, see Open items)
   * - slice grid
     - 0.6%
     - 0.46% (routed run 1, estimate)

The slice figure rests on an SRAM power of 6 mW for each 256x128 SRAM and 4 mW
for each 256x64 SRAM at full access rate, which are estimates because the kit
has a typical view only.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - west
     - ``leg_*``, ``fill_*``, ``rej_*``
     - 262
     - M4, level with the band
   * - east
     - ``mac_*``
     - 132
     - M4, level with the slices and the egress logic
   * - north
     - AHB-Lite, ``clk``, ``fab_clk``, ``rst_n``, ``fab_rst_n``, ``scan_*``
     - 155
     - M5, ``clk`` at the middle of the edge

The pins of one edge stand at least 0.192 um apart. Their order along an edge
is chosen by the pin placer and is not yet fixed, so it can still change from
one layout to the next. The budgets of the top's ports are given in *Plan of
pahang-mqr*, section Budgets.

Slice pins
~~~~~~~~~~

All four slices are placed R0 and share one pin order, the order of the table
in *Interface of pahang-mqr*, section Slice ports, from west to east with bit 0
of each bus first. The 345 pins are on M5 along the north edge of the slice, at
a pitch of 0.144 um, from 19.92 to 74.57 um, and skip the slice's M5 supply
straps. The slices stand on a grid of 0.432 um, so that each pin of each copy
falls on one of the top's M5 tracks.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Each port group of the slice has a budget of its own, set once from flat
timing of both routed levels: *mqr_top, routed run 1* with its four copies of
the layout of *risk_slice, routed run 1*. Budgets count from the mean clock
arrival at the slice's registers. Each input is taken as driven by a ``BUFx4``
and each output as loaded with 4 fF.

``make own-slice-budget`` reads both netlists, each slice copy with its own
parasitics, in ``func`` and ``shift`` at SS and FF. For each copy and group it
gives what the top takes outside the slice, counted from that copy's mean
clock arrival:

* for an input, the latest and the earliest arrival at the top's driver of the
  pin;
* for an output, the time by which the top's loads of the pin need the data
  and the earliest time at which they may see it change, turned into output
  delays with the clock uncertainty taken off, because the slice's own
  analysis applies it again.

Measuring at the top's cells rather than at the pin puts both minimum figures
on the safe side, and leaves the maximum figures short by the top's wire stub
to the pin.

We take the worst of the four copies, add 50 ps to the maximum, take 20 ps
from the minimum, and round outward to 5 ps. The top is to be rebuilt with
clock gates above the slices, which moves the band registers' clock arrival by
some tens of ps before its tree is balanced again, and hold inside a block
reads 4 to 6 ps worse flat than alone, so the minimum keeps a margin as well as
the maximum. Figures are in ps, as maximum / minimum.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Before
     - Flat, SS
     - Flat, FF
     - After
     - Margin
   * - leg requests, ``dsp_*``
     - in
     - 568.9 / 0
     - 265.1 / 61.9
     - 123.5 / 24.4
     - 320 / 0
     - 54.9 / 24.4
   * - fill requests, ``fil_*``
     - in
     - 568.9 / 0
     - 284.6 / 62.9
     - 131.8 / 23.4
     - 335 / 0
     - 50.4 / 23.4
   * - record access requests, ``cfg_req_*``
     - in
     - 568.9 / 0
     - 230.2 / 61.9
     - 104.8 / 23.5
     - 285 / 0
     - 54.8 / 23.5
   * - record access responses, ``cfg_rsp_*``
     - out
     - 568.9 / 0
     - 220.0 / -23.6
     - 111.6 / -8.1
     - 270 / -45
     - 50.0 / 21.4
   * - decisions, ``res_*``
     - out
     - 568.9 / 0
     - 411.1 / 46.1
     - 202.7 / 28.4
     - 465 / 5
     - 53.9 / 23.4
   * - credits and status
     - out
     - 568.9 / 0
     - 356.1 / 31.6
     - 176.9 / 19.2
     - 410 / -5
     - 53.9 / 24.2
   * - reset, ``rst_n``
     - in
     - 568.9 / 0
     - 213.4 / 77.7
     - 93.4 / 33.0
     - 265 / 10
     - 51.6 / 23.0
   * - scan, ``scan_en`` and ``scan_in``
     - in
     - 568.9 / 0
     - 193.6 / 11.5
     - 142.3 / -1.3
     - 245 / -25
     - 51.4 / 23.7
   * - scan, ``scan_out``
     - out
     - 568.9 / 0
     - 232.7 / 84.9
     - 162.8 / 41.5
     - 285 / 20
     - 52.3 / 21.5

In ``shift`` the flat figures of every group but scan equal those of
``func``, because the same band registers launch and capture them. Those
groups keep 3.0 ns as their maximum and take their ``func`` minimum. The scan
ports carry the tester's 3.0 ns at the top's pins and the wire to the slice
on top of it, so their maximum goes above 3.0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Before
     - Flat, SS
     - Flat, FF
     - After
     - Margin
   * - scan, ``scan_en`` and ``scan_in``
     - in
     - 3000 / 0
     - 3087.3 / 12.5
     - 3036.7 / -3.7
     - 3140 / -25
     - 52.7 / 21.3
   * - scan, ``scan_out``
     - out
     - 3000 / 0
     - 3139.0 / 83.9
     - 3068.4 / 43.9
     - 3190 / 20
     - 51.0 / 23.9

``make own-slice-alone`` times the routed slice alone with the new
constraints. The table gives its worst slack for each group in ``func``, and
the budgets that the routed slice meets as it stands (the maximum plus the
setup slack, the minimum less the hold slack). Setup is tighter at SS and hold
at FF in every group, and ``shift`` gives the same hold slack.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Setup slack, SS
     - Hold slack, FF
     - Largest maximum met
     - Smallest minimum met
   * - leg requests
     - in
     - 455.2
     - 16.9
     - 775.2
     - -16.9
   * - fill requests
     - in
     - 446.6
     - 19.3
     - 781.6
     - -19.3
   * - record access requests
     - in
     - 497.0
     - 20.3
     - 782.0
     - -20.3
   * - record access responses
     - out
     - 423.0
     - 28.7
     - 693.0
     - -73.7
   * - decisions
     - out
     - 307.4
     - 62.0
     - 772.4
     - -57.0
   * - credits and status
     - out
     - 378.0
     - 58.4
     - 788.0
     - -63.4
   * - reset
     - in
     - 535.4
     - 31.2
     - 800.4
     - -21.2
   * - scan inputs
     - in
     - 530.7
     - -1.9
     - 775.7
     - -23.1
   * - scan outputs
     - out
     - 466.8
     - 74.3
     - 751.8
     - -54.3

Note these points about the budgets.

* Every new maximum leaves the routed slice at least 307 ps of setup slack.
* The minimum of -25 ps on ``scan_in`` leaves the routed slice 1.9 ps short of
  hold at FF on its five scan inputs, in both modes, while flat timing of the
  same paths holds by 38.8 ps. A partial sign-off of the routed slice with
  the new constraints (``--only sdc,slack``) agrees, with -1.96 ps at two
  endpoints, and its constraints check passes with the new port entries. The
  slice's next layout must repair these paths against the new minimum, and
  until then the slice fails hold there.
* ``scan_en`` is held in both modes at both levels, so its budget is never
  timed. It takes the budget of ``scan_in``.
* Against flat timing through the same pins, the slice alone now reads less
  slack in every group, mode and corner, by 15.8 ps or more. Outputs come
  closest, because the timer counts an output delay from the late clock
  arrival of the reference register for setup and from its early arrival for
  hold. That gives back up to 15 ps of the setup margin at SS and up to 8 ps
  of the hold margin at FF.
* The first budget's minimum of 0 was close for the data inputs and the
  reset, which arrive 23 to 33 ps after the mean clock arrival at FF. The
  outputs gain a real minimum, down to -45 ps for the record access
  responses.
* ``make own-slice-budget`` must be run again on the top rebuilt with clock
  gates. Each figure must then stay inside the After column, or the budget is
  revised and the slice is built again.

Scan
----

``scan_en`` = 1 selects shift, which runs at 10 ns on both clocks. Every flop is
a scan flop on a chain. In ``func`` the SDC holds ``scan_en`` at 0, and in
``shift`` at 1.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chain
     - Flops a chain
   * - 4:0
     - top, ``clk``
     - 1,042 to 1,045
   * - 5
     - top, ``fab_clk``
     - 105
   * - 10:6, 15:11, 20:16, 25:21
     - slices 0 to 3, five chains each on ``clk``
     - 997

The slice chains are from routed run 1 and the top's from placed run 1. ASAP7's
scan flop has only an inverted output, so a chain inverts the shifted data once
for each flop on it. A chain of odd length returns its input inverted. In
shift the top's ports and the slice's data ports are budgeted 3.0 ns outside
their block, and the slice's scan ports 3.14 ns in and 3.19 ns out (Slice port
budgets). In ``func`` the top's scan ports and ``scan_en`` keep a 100 ps
budget, so that their wires stay short.

The chains are stitched in the layout, and ``scan_out`` is 0 in the RTL. A
shift simulation through all 26 chains of the routed levels flushes every one
of the 25,267 scan flops (*Own checks, run 1*).

Idle power
----------

With clocks running and no traffic the standard-cell power must be at most 15%
of the workload's. On the routed levels at the typical corner it is 18.9%
(9.5 mW idle against 50.4 mW, *Own checks, run 1*), so the limit is missed.
The slices' root gates stop their clocks when idle, but the top's own
registers have no leaf gates and are clocked on every cycle.

Open items
----------

* The top's power and IR-drop checks cannot run: the locked limits give a
  macro power to ``fakeram_256x64``, which lies only inside the slices, and the
  sign-off command refuses it at the top. The top's drop and the sum of both
  levels' drops are unmeasured.
* Idle power misses its limit (18.9% against 15%).
* Under its new minimum budget on ``scan_in`` the routed slice misses hold by
  1.9 ps at FF, until its next layout.
* The slice port budgets have not yet been checked by flat timing on the top
  rebuilt with clock gates.
* The top has no target for its own LEF abstract and Liberty view.
* The sign-off DRC deck ran on 44 of the slice's 220 windows, and antennas are
  not checked because the kit has no antenna rules.
* Under contention at one slice's status slots the header latency reached
  its limit of 15 cycles in one draw of the latency run.
* SRAM timing and power rest on the kit's typical-only SRAM model.
