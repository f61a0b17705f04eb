Integration notes of pahang-mqr
===============================

pahang-mqr is delivered as the hard block ``mqr_top``, 473.418 x 295.920 um in
ASAP7, built for a main clock ``clk`` of 966.8 MHz (1.0343 ns) and an AHB clock
``fab_clk`` of 250 MHz. It contains four placements of the hardened partition
``risk_slice`` (``u_slice0`` to ``u_slice3``) in one row along its south edge,
each 94.770 x 214.65 um, and two ring-buffer SRAMs stacked in a strip along its
east edge. Each slice holds six SRAMs, so the block holds 26. The ports and
registers are specified in *Interface of pahang-mqr*, and the floorplan, clocks
and budgets are derived in *Plan of pahang-mqr*.

Both levels are routed and signed off. The layouts of release 2.3 are those
of *mqr_top, sign-off run 9* and *risk_slice, sign-off run 10*, each with
SIGNOFF PASS at its level with the release bars. The pin tables were read
from *mqr_top, routed run 2*. Its pins are those of releases 1.0 and 1.1,
release 2.0's top places every pin from release 1.1's list, and the top
abstracts of releases 2.1 to 2.3 are byte for byte release 1.1's, so the
tables hold for all six. What stays open is listed under Open items.

Release 2.3
-----------

Release 2.3 repairs one fault of release 2.2's top (*Releases of
pahang-mqr*, section Release 2.3). The slices and their views are release
2.0's, and the top is laid out again from RTL by the released scripts. For
integration:

* ``leg_ready`` is also low while any slice has no leg credit left for a
  next leg after the legs taken for it and not yet sent, so every leg that
  the port takes finds its credit at dispatch, also while ``rej_ready`` is
  low.
* A leg taken one cycle after a leg of its key counts two grant cycles of
  its slice, so such chains hold ``leg_ready`` low a cycle for each chained
  leg, and the first header beat leaves within 15 cycles of the last leg
  and one more for each chained leg, with egress idle.
* Unchanged: the ports, LEF pins, pin order and outline of both levels, the
  port and slice budgets, the clocks, the resets' lengths and the bring-up
  sequence.

Release 2.2
-----------

Release 2.2 repairs two faults of release 2.1's top (*Releases of
pahang-mqr*, section Release 2.2). The slices and their views are release
2.0's, and the top is laid out again from RTL by the released scripts. For
integration:

* A write of 1 to CONTROL sets ``HALT`` at the edge that ends its data
  phase, so legs are halted from the fourth ``clk`` edge after it, as in
  release 2.0. A write of 0 clears ``HALT`` two ``fab_clk`` edges later, as
  in release 2.1, and a write of 1 cancels a write of 0 still on its way
  (*Interface of pahang-mqr*, section Trading halt). A CONTROL write cut by
  ``fab_rst_n`` may set ``HALT`` up to two edges before the reset does, and
  never clears it.
* ``leg_ready`` is low while a slice owes more work than it can do before
  the next leg arrives. A burst of legs to one bank of one slice is taken
  at 0.5 legs a cycle, to one slice at about 0.75. The first header beat
  leaves within 15 cycles of the last leg with egress idle, also when the
  legs share one bank and fills and record accesses go to their slice.
* Fills and record accesses wait at dispatch for their slice to run down: a
  fill for up to 23 cycles, and a record access takes up to 17 wait states
  under traffic (9 idle).
* Unchanged: the ports, LEF pins, pin order and outline of both levels, the
  port and slice budgets, the clocks, the resets' lengths and the bring-up
  sequence.

Release 2.1
-----------

Release 2.1 repairs two faults of release 2.0's top (*Releases of
pahang-mqr*, section Release 2.1). The slices and their views are release
2.0's, and the top is laid out again from RTL by the released scripts. For
integration:

* A record access takes two more wait states: 9 with the block idle and at
  most 13 under any traffic.
* ``HALT`` takes a CONTROL write two ``fab_clk`` edges after the edge that
  ends its data phase, and legs are judged by the written value from the
  fourth ``clk`` edge after that (*Interface of pahang-mqr*, section Trading
  halt). A read of CONTROL still returns the last write's value at once.
* A record access or CONTROL write cut by ``fab_rst_n`` takes effect with
  the data driven before the fall or not at all, whatever the master drives
  after the fall.
* ``leg_ready`` is also low while any slice has fewer than three free leg
  credits, so a long burst of legs to one slice is taken at about 0.6 legs a
  cycle. A fill waits at dispatch for up to 16 cycles while legs of its
  slice are in flight. The first header beat of a message leaves within 15
  cycles of its last leg with egress idle, also under contention at one
  slice.
* Unchanged: the ports, LEF pins, pin order and outline of both levels, the
  port and slice budgets, the clocks, the resets' lengths and the bring-up
  sequence.

Release 2.0
-----------

Release 2.0 is the next base. It carries release 1.1's function in its RTL
and is rebuilt from RTL at both levels with islands of spare cells, so that
the next functional fix can be a metal-only ECO (*Plan of pahang-mqr*,
section Release 2.0: spare cells). For integration:

* Unchanged: the function and register map of release 1.1, the ports, LEF
  pins, pin order and outline of both levels, the port budgets, the slice
  budgets, the clocks, the resets and the bring-up sequence. Release 1.1's
  abstracts, built again from its commit, equal release 2.0's at both
  levels (*Pins and outline, release 2.0 against release 1.1*). The top's
  floorplan places every signal pin from a list taken from release 1.1's
  routed top.
* New: the netlists, Liberty models, DEF, GDS and SPEF of both levels,
  written by ``make views`` under ``build/views/risk_slice/`` and
  ``build/views/mqr_top/``. ``make views-check`` passes on both.
* The netlists hold the spare cells. Every spare input is tied low by its
  island's TIELO and every spare output is unconnected, so a netlist
  simulation sees constants and no fan-out.
* The scan chains and their lengths are unchanged, because no spare flop is
  on a chain.

Spare cells
~~~~~~~~~~~

Each island holds 16 RVT cells around a TIELOx1 (``spare_<island>_tie``)
whose net, ``spare_<island>_tielo``, ties every spare input of the island:

.. list-table::
   :header-rows: 1

   * - Cells
     - Names
     - Slice
     - Top
   * - INVx2, BUFx2
     - ``inv0``, ``inv1``, ``buf0``, ``buf1``
     - 2 each
     - 2 each
   * - NAND2x1, NOR2x1
     - ``nand0``, ``nand1``, ``nor0``, ``nor1``
     - 2 each
     - 2 each
   * - AOI22x1, OAI22x1, AO22x1, XOR2x1
     - ``aoi22``, ``oai22``, ``ao22``, ``xor2``
     - 1 each
     - 1 each
   * - SDFHx1
     - ``flop0``, ``flop1``, ``flop2``
     - 3
     - 2
   * - ICGx1
     - ``icg``
     - none
     - 1

The slice has 32 islands and the top 57. Every register of a level lies
within 30 um (Manhattan) of an island, and the islands hold 2.1% of the
slice's standard-cell area and 3.4% of the top's. Every spare is fixed, and
combinational spares and ties are dont_touch.

A metal-only change takes the nearest free spare of each new gate's
function, moves its inputs from the tie net to the new nets and routes the
touched nets on the existing layers. A spare flop that a change uses joins
the scan chain of its clock domain, and its clock comes from a leaf of its
domain's free-running tree. A spare clock gate at the top takes its scan
enable from ``scan_en``, as the top's other gates do. The slice has no
spare clock gate, because the slice's shift-mode timing cannot pass a gate
held open by ``scan_en``.

The islands' centres follow. The tables are written by
``scripts/spare_inventory.py`` from each level's final DEF (``make
doc-spares``).

.. include:: spares_risk_slice.rst

.. include:: spares_mqr_top.rst

Release 1.1
-----------

Release 1.1 adds the trading halt (*Interface of pahang-mqr*, section
Trading halt) as a functional ECO on release 1.0's routed top. The slices
and their views are unchanged. For integration:

* CONTROL at 0x10004 is new: bit 0 ``HALT`` stops quoting. STATUS gains bit
  1, HALTED, the main domain's copy of ``HALT``. 0x10004 no longer answers
  with ERROR.
* Power-up is halted. Bring-up waits for READY, loads the limits of every
  instrument that will be quoted, and then writes 0 to CONTROL. HALTED
  reads 0 once the main domain has taken the write, within three ``clk``
  edges and then three ``fab_clk`` edges of its synchronizer.
* ``fab_rst_n`` alone now sets ``HALT``, so a reset of the AHB side stops
  quoting until software writes 0 again. ``rst_n`` alone does not change
  ``HALT``. The reset table of the interface specification gives both.
* Ports, pins, pin order, outline and the slices' places are those of
  release 1.0, which the ECO's sign-off holds by its ``[frozen]`` check.
  The netlist, Liberty, DEF, GDS and SPEF of the top are new, under
  ``build/views/mqr_top_1v1/``, and its LEF abstract is byte for byte
  release 1.0's. ``make views`` and ``make views-check`` passed on both
  releases' views. The source constraints and port budgets are unchanged;
  the written constraints of each mode differ from release 1.0's only in
  the reference pins of the port budgets, since the register nearest each
  clock's mean arrival is another one in the changed tree.
* Twelve flops were added to the scan chains, eight to the ``clk`` chains
  and four to the ``fab_clk`` chain. The scan ports are unchanged.

Hand-off files
--------------

``make views`` gathers the hand-off files of each level under
``build/views/risk_slice/`` and ``build/views/mqr_top/``. It copies the routed
files of ``build/risk_slice/`` and ``build/mqr_top/`` and writes the abstracts,
timing models, netlists and constraints from the routed databases. It never
runs placement or routing. A view is written again when its routed file is
newer, and a routed file that is missing is made by the flow's own rules.
``make views-check`` holds each abstract, model and netlist against its
database.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Target
   * - ``<level>.def``, ``<level>.gds``, ``<level>.spef``
     - routed layout, stream and parasitics
     - ``make views``
   * - ``<level>.odb``
     - the router's own database (other tools take the DEF)
     - ``make views``
   * - ``<level>.lef``
     - abstract
     - ``make views``
   * - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - timing models, one a corner
     - ``make views``
   * - ``<level>_ss.sdc``, ``<level>_tt.sdc``, ``<level>_ff.sdc``
     - the constraints that each model was written with
     - ``make views``
   * - ``<level>.v``, ``<level>_pg.v``
     - netlist, and the netlist with supply pins
     - ``make views``
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of each sign-off mode
     - ``make views``
   * - ``constraints/risk_slice.sdc``, ``constraints/mqr_top.sdc``
     - source constraints of each level, all modes
     - in the repository
   * - ``build/signoff/risk_slice/``, ``build/signoff/mqr_top/``
     - sign-off reports
     - ``make signoff``
   * - ``build/mqr_top/bumps.csv``
     - bump feed points (section Power)
     - ``make top-pdn``

``<level>`` is ``risk_slice`` or ``mqr_top``. ``make signoff`` builds both
levels from the sources before it signs them off, and ``make signoff-slice``
and ``make signoff-top`` sign off the layouts that are already built. Nothing under
``build/`` is committed. Layouts, GDS, SPEF, netlists, abstracts, timing
models, logs and reports are rebuilt by make from the sources, constraints,
flow scripts and sign-off configurations in the repository.

Note these points about the views.

* The abstracts block every layer that their level occupies over the whole
  die, M1 to M6 for the slice and M1 to M9 for the top. The top therefore
  reaches a slice pin only on M5 from the north, where the pin meets the
  slice's edge, and crosses the slices on M7 to M9 only.
* The SRAMs come from the kit as LEF and Liberty only, so their cells are
  empty in both levels' GDS.
* The timing models leave out the bounds between ``clk`` and ``fab_clk``.
  Every arc of a model relates to its own domain's clock, and the chip's
  constraints must bound the crossings (section Clocks).
* The constraints next to each model leave out the drivers of the inputs,
  because the chip adds its own. The top's models time the slices by the
  slice's model of the same corner.
* Each level has one SPEF from one extraction, which the flow reads at every
  corner.
* Both source SDC files select the mode from ``SIGNOFF_MODE`` (``func`` or
  ``shift``). The top's file also has a ``flow`` mode, used when no mode is
  named, which leaves ``scan_en`` free so that the scan paths get hold repair.

Slice pins
----------

The 345 signal pins of ``risk_slice`` (236 in, 109 out) stand in one row on M5
along its north edge, in the order of *Interface of pahang-mqr*, section Slice
ports, from west to east with bit 0 of each bus first. Each pin is 0.024 um
wide and reaches 0.084 um into the slice from its north edge (214.566 to
214.65 um). The table gives the pin centres as offsets from the slice's west
edge, read from the abstract of the slice that *mqr_top, routed run 2* was
built on. The pitch is three M5 tracks. The slice's M5 supply straps run up to
the edge in pairs every 5.4 um, and the row steps over each pair, so the pitch
widens to 0.624 or 0.672 um at ten places.

.. csv-table::
   :header: Port, Dir, Bits, Layer, First (um), Last (um), Pitch (um)
   :widths: 18, 6, 8, 6, 10, 10, 30

   ``dsp_valid``, in, , M5, 19.932
   ``dsp_row``, in, 7:0, M5, 20.076, 21.084, 0.144
   ``dsp_bank``, in, , M5, 21.228
   ``dsp_payload``, in, 111:0, M5, 21.372, 39.420, "0.144, wider after bits 2, 36, 70, 104"
   ``dsp_tag``, in, 24:0, M5, 39.564, 43.020, 0.144
   ``fil_valid``, in, , M5, 43.164
   ``fil_row``, in, 7:0, M5, 43.308, 44.796, "0.144, wider after bit 0"
   ``fil_bank``, in, , M5, 44.940
   ``fil_payload``, in, 24:0, M5, 45.084, 48.540, 0.144
   ``cfg_req_valid``, in, , M5, 48.684
   ``cfg_req_write``, in, , M5, 49.356
   ``cfg_req_row``, in, 7:0, M5, 49.500, 50.508, 0.144
   ``cfg_req_bank``, in, , M5, 50.652
   ``cfg_req_field``, in, 2:0, M5, 50.796, 51.084, 0.144
   ``cfg_req_wdata``, in, 31:0, M5, 51.228, 56.172, "0.144, wider after bit 20"
   ``cfg_rsp_valid``, out, , M5, 56.316
   ``cfg_rsp_rdata``, out, 31:0, M5, 56.460, 61.452, "0.144, wider after bit 21"
   ``res_valid``, out, , M5, 61.596
   ``res_kind``, out, , M5, 61.740
   ``res_tag``, out, 24:0, M5, 61.884, 65.820, "0.144, wider after bit 21"
   ``res_decision``, out, 1:0, M5, 65.964, 66.108, 0.144
   ``res_reason``, out, 2:0, M5, 66.252, 66.540, 0.144
   ``res_status``, out, , M5, 66.684
   ``res_key``, out, 8:0, M5, 66.828, 67.980, 0.144
   ``res_side``, out, , M5, 68.124
   ``res_qty``, out, 23:0, M5, 68.268, 72.108, "0.144, wider after bit 14"
   ``dsp_credit``, out, , M5, 72.252
   ``fil_credit``, out, , M5, 72.396
   ``busy``, out, , M5, 72.540
   ``clear_done``, out, , M5, 72.684
   ``clk``, in, , M5, 72.828
   ``rst_n``, in, , M5, 72.972
   ``scan_en``, in, , M5, 73.116
   ``scan_in``, in, 4:0, M5, 73.260, 73.836, 0.144
   ``scan_out``, out, 4:0, M5, 73.980, 74.556, 0.144

One order serves all four copies. Every copy is placed R0 on the south core
edge at the same height, with its pin row facing the band to the
north, so each copy presents the same pins in the same order at the same
offsets. The copies stand at x = 2.160, 107.136, 212.112 and 317.088 um, all on
a grid of 0.432 um, where the site grid and the top's M5 tracks meet, so every
pin of every copy falls on one of the top's M5 tracks. The band registers of a
slice stand above its own pin row and meet the same order over each copy. A
mirrored copy would reverse the row and cross the band's buses over it. At the
top only the ring-buffer SRAMs are placed MY, so that their pins face the
egress logic.

The slice's floorplan step places the pins by rule from the port order, the
pin pitch and the M5 straps, centred over the logic column. They move only
when one of these changes, and then alike in all four copies.

Top pins
--------

The top has 549 signal pins on its west, north and east edges, none on the
south edge. Its supply pins are on M9 (section Power). The pin placer sets the
order within each edge's region, so the order can change from one layout to
the next. Only ``clk`` is placed by rule, on the M5 track nearest the middle of
the north edge. The pins of one edge stand at least 0.192 um apart. West and
east pins are on M4 and north pins on M5, each 0.024 um along the edge and
0.084 um deep.

The table gives the pins of *mqr_top, routed run 2* by edge and interface,
with the span of their centres measured from the south edge for the west and
east edges and from the west edge for the north edge. Where two interfaces
share a span, their pins are interleaved.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Pins
     - Layer
     - Offsets (um)
   * - west
     - legs
     - ``leg_valid``, ``leg_ready``, ``leg_data``
     - 130
     - M4
     - 219.036 to 251.100
   * - west
     - fills
     - ``fill_valid``, ``fill_ready``, ``fill_data[63:40]`` and ``[11:0]``
     - 38
     - M4
     - 225.948 to 233.820
   * - west
     - fills, reserved bits
     - ``fill_data[39:12]``
     - 28
     - M4
     - 263.964 to 293.724
   * - west
     - status
     - ``rej_valid``, ``rej_ready``, ``rej_data``
     - 66
     - M4
     - 251.292 to 263.772
   * - north
     - top scan chains
     - ``scan_in[5:0]``
     - 6
     - M5
     - 0.732 to 1.692
   * - north
     - slice scan chains, ``u_slice0``
     - ``scan_in[10:6]``, ``scan_out[10:6]``
     - 10
     - M5
     - 75.228 to 76.956
   * - north
     - AHB-Lite inputs
     - ``HSEL``, ``HADDR``, ``HTRANS[1]``, ``HWRITE``, ``HSIZE``, ``HWDATA``,
       ``HREADY``
     - 56
     - M5
     - 176.220 to 188.892
   * - north
     - slice scan chains, ``u_slice1``
     - ``scan_in[15:11]``, ``scan_out[15:11]``
     - 10
     - M5
     - 179.292 to 182.940
   * - north
     - resets
     - ``fab_rst_n``, ``rst_n``
     - 2
     - M5
     - 187.548, 319.836
   * - north
     - AHB-Lite outputs
     - ``HRESP``, ``HREADYOUT``, ``HRDATA``
     - 34
     - M5
     - 189.084 to 191.772 and 240.732 to 246.876
   * - north
     - clocks
     - ``fab_clk``, ``clk``
     - 2
     - M5
     - 189.468, 236.700
   * - north
     - top scan chains
     - ``scan_out[5:0]``
     - 6
     - M5
     - 233.628 to 240.540
   * - north
     - scan enable
     - ``scan_en``
     - 1
     - M5
     - 253.020
   * - north
     - slice scan chains, ``u_slice2``
     - ``scan_in[20:16]``, ``scan_out[20:16]``
     - 10
     - M5
     - 285.084 to 286.812
   * - north
     - slice scan chains, ``u_slice3``
     - ``scan_in[25:21]``, ``scan_out[25:21]``
     - 10
     - M5
     - 390.108 to 391.836
   * - north
     - AHB-Lite inputs, unused
     - ``HTRANS[0]``, ``HPROT``, ``HBURST``
     - 8
     - M5
     - 469.020 to 472.668
   * - east
     - MAC
     - ``mac_valid``, ``mac_ready``, ``mac_data``, ``mac_sop``, ``mac_eop``
     - 132
     - M4
     - 139.932 to 175.068

The west pins lie level with the band (218.97 to 293.76 um) and the east pins
level with the upper ring buffer. The scan ports of
each slice's chains stand over that slice's own scan pins. Nothing reads the
36 inputs ``fill_data[39:12]``, ``HTRANS[0]``, ``HPROT`` and ``HBURST``
(*Interface of pahang-mqr*, sections Fill word and AHB-Lite slave), so the
placer put them where the edge had room.

Port budgets
------------

Top ports
~~~~~~~~~

Each budget of the top is the delay outside the block, counted from the mean
clock arrival at the top's registers, as a maximum and a minimum. Each input
is taken as driven by a ``BUFx4`` and each port as loaded with 4 fF. The top's
constraints and its sign-off configuration give the same figures for every port
but the resets. For those the configuration lists no budget in ``func`` and the
tester's 3.0 ns in ``shift``, while the constraints bound them as the table
gives. The inside budgets that
follow are derived in *Plan of pahang-mqr*, section Budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, max / min (ps)
     - ``shift``, max / min (ps)
   * - ``leg_*``, ``fill_*``
     - ``clk``
     - 520 / 0
     - 3000 / 0
   * - ``rej_*``
     - ``clk``
     - 470 / 0
     - 3000 / 0
   * - ``mac_*``
     - ``clk``
     - 415 / 0
     - 3000 / 0
   * - AHB-Lite (``H*``)
     - ``fab_clk``
     - 2000 / 0
     - 3000 / 0
   * - ``scan_en``, and ``scan_in`` and ``scan_out`` but bit 5
     - ``clk``
     - 100 / 0
     - 3000 / 0
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``fab_clk``
     - 100 / 0
     - 3000 / 0
   * - ``rst_n``, ``fab_rst_n``
     - own domain's
     - 1034.3 ps to the first synchronizer stage, no hold
     - as in ``func``

In ``func`` the scan ports and ``scan_en`` keep a budget of 100 ps, so that
their wires stay short and the buffer tree of ``scan_en`` reaches every scan
flop within one ``clk`` period. In ``shift`` every port carries the tester's
3.0 ns. The reset pins are bounded to the first synchronizer stage with the
clock latency ignored, and the second stage takes up the metastability.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Each port group of the slice has a budget of its own, set from flat timing
of both routed levels. Budgets count from the mean clock arrival at the
slice's registers. Each input is taken as driven by a ``BUFx4`` and each output
as loaded with 4 fF.

``make own-slice-budget`` reads both netlists, each slice copy with its own
parasitics, in ``func`` and ``shift`` at SS and FF. For each copy and group it
gives what the top takes outside the slice, counted from that copy's mean
clock arrival:

* for an input, the latest and the earliest arrival at the top's driver of the
  pin;
* for an output, the time by which the top's loads of the pin need the data
  and the earliest time at which they may see it change, turned into output
  delays with the clock uncertainty taken off, because the slice's own
  analysis applies it again. A lower output minimum asks the slice to hold
  its data longer.

Measuring at the top's cells rather than at the pin puts both minimum figures
on the safe side, and leaves the maximum figures short by the top's wire stub
to the pin.

The budgets were first set from *mqr_top, routed run 1*, the top before its
clock gates. The gated top of *mqr_top, routed run 2* moved the band's
return registers behind the band gates, which later clock asks 63 ps more
hold of the decisions, and its reset path came 73 ps later, both past the
first budgets. The budgets below therefore take the worst over both tops and
the four copies of each, the maximum at SS and the minimum at FF, add 50 ps to
the maximum, take 20 ps from the minimum, and round outward to 5 ps. Hold
inside a block reads 4 to 6 ps worse flat than alone, so the minimum keeps a
margin as well as the maximum. The reset's maximum was set once more by the
same rule from the top of *mqr_top, sign-off run 3*, which brought ``rst_n``
to the slices at 378.1 ps: 340 ps became 430 ps, and the slice was built
again on it (*risk_slice, sign-off run 6*). The last column is the top built
on that slice with its slice-input registers held over their pins, the one
signed off (*mqr_top, sign-off run 5*). Figures are in ps, as maximum /
minimum, the maximum at SS and the minimum at FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Before
     - Flat, routed run 1
     - Flat, routed run 2
     - After
     - Flat, sign-off run 5
   * - leg requests, ``dsp_*``
     - in
     - 568.9 / 0
     - 265.1 / 24.4
     - 294.4 / 26.2
     - 345 / 0
     - 251.4 / 25.0
   * - fill requests, ``fil_*``
     - in
     - 568.9 / 0
     - 284.6 / 23.4
     - 238.4 / 25.9
     - 335 / 0
     - 219.5 / 25.6
   * - record access requests, ``cfg_req_*``
     - in
     - 568.9 / 0
     - 230.2 / 23.5
     - 274.0 / 26.0
     - 325 / 0
     - 218.5 / 29.7
   * - record access responses, ``cfg_rsp_*``
     - out
     - 568.9 / 0
     - 220.0 / -23.6
     - 208.3 / -34.5
     - 270 / -55
     - 223.5 / -25.2
   * - decisions, ``res_*``
     - out
     - 568.9 / 0
     - 411.1 / 28.4
     - 216.2 / -34.3
     - 465 / -55
     - 275.0 / -20.0
   * - credits and status
     - out
     - 568.9 / 0
     - 356.1 / 19.2
     - 289.8 / 10.6
     - 410 / -10
     - 368.6 / 11.8
   * - reset, ``rst_n``
     - in
     - 568.9 / 0
     - 213.4 / 33.0
     - 285.9 / 30.8
     - 430 / 10
     - 247.4 / 43.4
   * - scan, ``scan_en`` and ``scan_in``
     - in
     - 568.9 / 0
     - 193.6 / -1.3
     - 195.9 / 1.8
     - 250 / -25
     - 196.3 / -5.9
   * - scan, ``scan_out``
     - out
     - 568.9 / 0
     - 232.7 / 41.5
     - 172.9 / 41.5
     - 285 / 20
     - 202.3 / 38.9

In ``shift`` the flat figures of every group but scan equal those of
``func``, because the same band registers launch and capture them. Those
groups keep 3.0 ns as their maximum and take their ``func`` minimum. The scan
ports carry the tester's 3.0 ns at the top's pins and the wire to the slice
on top of it, so their maximum goes above 3.0 ns: 3145 / -25 ps in (flat
3092.6 / -3.7 ps) and 3190 / 20 ps out (flat 3139.0 / 43.9 ps).

``make own-slice-alone`` times the routed slice of *risk_slice, sign-off run
6* alone with these constraints. The table gives its worst slack for each
group in ``func``, and the budgets that the routed slice meets as it stands
(the maximum plus the setup slack, the minimum less the hold slack). Setup is
tighter at SS and hold at FF in every group, and ``shift`` gives the same hold
slack.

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
     - 435.2
     - 15.5
     - 780.2
     - -15.5
   * - fill requests
     - in
     - 449.0
     - 17.3
     - 784.0
     - -17.3
   * - record access requests
     - in
     - 462.6
     - 17.7
     - 787.6
     - -17.7
   * - record access responses
     - out
     - 283.2
     - 45.3
     - 553.2
     - -100.3
   * - decisions
     - out
     - 224.6
     - 41.5
     - 689.6
     - -96.5
   * - credits and status
     - out
     - 329.9
     - 58.7
     - 739.9
     - -68.7
   * - reset
     - in
     - 404.1
     - 21.6
     - 834.1
     - -11.6
   * - scan inputs
     - in
     - 452.7
     - 23.5
     - 702.7
     - -48.5
   * - scan outputs
     - out
     - 467.2
     - 67.9
     - 752.2
     - -47.9

Every budget leaves the routed slice at least 224 ps of setup slack and
15 ps of hold slack, and flat timing of the same paths at every copy passes
in both modes at SS and FF (*Own checks, run 4*).

``make own-slice-budget`` holds the flat figures of the top against these
budgets. On the top of *mqr_top, sign-off run 4* every group was inside its
budget but the leg requests into ``u_slice0``, which arrived at 428.2 ps at
SS against 345 ps. The register that launched them,
``u_band.slice_dsp_valid[0]``, stood at x = 189 um, over slice 1, where
global placement drew it towards its fan-in; slice 0 spans x = 2 to 97 um.
The top times the slice by its timing view, in which that path had 381.8 ps
of slack, so neither placement nor repair had a reason to keep the register
near its slice. The top's flow now holds its side of the slice inputs: after
global placement, each register that drives a slice input through buffers
and inverters only, and stands more than 20 um aside its pin, moves over the
pin with the cells between, keeping its row (52 registers on this top; their
fan-in paths have over 300 ps of slack). On the signed-off top (*mqr_top,
sign-off run 5*) every group of every copy lies inside its budget: the leg
requests take 210.1 to 251.4 ps over the four copies, and the narrowest
margins are 41.4 ps on the status outputs of ``u_slice3`` (368.6 ps against
410 ps) and 7.8 ps on the minimum of the record access responses
(*Own checks, run 4*).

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
chip's constraints must not time these paths as synchronous. Both clocks carry
30 ps of setup and 8 ps of hold uncertainty.

Clock tree across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice has its own clock tree, with an insertion delay *L*\ :sub:`s` from
its ``clk`` pin to the mean arrival at its registers. The top's tree delivers
each slice's clock pin early by *L*\ :sub:`s`, so that the registers of both
levels see the same mean arrival. The top's clock tree step reads
*L*\ :sub:`s` at SS and FF from the report of the slice's routing step
(``build/risk_slice/reports/10_route.latency.rpt``), so a rebuilt slice
carries its own figure into the top without an edit.

Each slice's clock passes a root clock gate in the lowest band row above the
slice's clock pin. The gate opens on a dispatch to the slice and closes 16
cycles after the slice goes idle. The top's own registers sit behind branch
gates and leaf gates, which are described in *Plan of pahang-mqr*, section
Clock gating at the top. ``scan_en`` opens every gate in ``shift``.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
   * - slice insertion delay *L*\ :sub:`s`, as the top's clock tree step read it
     - 230.5
     - 130.2
   * - mean arrival at the top's registers after routing
     - 450.8
     - 242.3
   * - slice clock pins, arrival plus *L*\ :sub:`s` less the top's mean, ``u_slice0`` to ``u_slice3``
     - +0.8, -8.5, -10.0, -4.4
     - +8.1, -0.8, -2.8, +2.5
   * - flat skew over every register of both levels
     - 33.2
     - 36.5

The first row is the figure that the top's clock tree step read, the next
two are the top's routing step's own, and the last is from ``make
own-clock-skew`` on the routed levels of both (*Own checks, run 4*), all on
*mqr_top, sign-off run 5*. The slice clock pins land -10.0 to +8.1 ps against
the top's mean, within the 20 ps that the plan allows for matching
*L*\ :sub:`s`. The skew limit of 100 ps across both levels (*Plan of
pahang-mqr*, section Insertion delay and skew) is met with 33.2 ps at SS and
36.5 ps at FF. The ring-buffer SRAMs are clocked about 100 ps ahead of the
top's gated registers, which the flat check leaves out as memories and the
sign-off timing covers.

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
pin falls. The main reset reaches the slices through one band register. The
AHB slave acts on a bus input no earlier than two edges after sampling it, so
that a transfer cut by ``fab_rst_n`` never acts on what the master drives
after the fall.

After ``rst_n`` rises, the records of all instruments are cleared, and
``leg_ready`` and ``fill_ready`` rise 256 to 300 ``clk`` cycles later.
Software on the AHB side polls READY in the STATUS register (address 0x10000)
before its first record access. The minimum lengths and the effect of each
reset are given in *Interface of pahang-mqr*, section Resets.

Power
-----

The block has one supply, VDD and VSS.

Supply pins
~~~~~~~~~~~

The top's supply pins are the landings of its bumps on M9. The bump array is
19 x 6 bumps, centred on the die, at a pitch of 25 um along a row and 50 um
between rows. VDD and VSS alternate along each row, so each rail's bumps stand
50 um apart both ways, 60 for VDD and 54 for VSS. The first VDD bump is
centred at (11.68, 22.96) um. Each bump lands on the two M9 straps of its rail
under its 16 um pad, 5 um either side of its centre, and each landing is a pin
shape of 1.6 x 16 um, 120 for VDD and 108 for VSS. The M9 straps are 1.6 um
wide at a pitch of 10 um. ``build/mqr_top/bumps.csv`` lists three feed points
on each landing as net, layer, x and y, 684 in all.

The slice's supply pins are its M6 straps, 39 for VDD and 39 for VSS. Each is
0.288 um wide and runs across the whole width of the slice. They come in pairs
at a pitch of 5.4 um, VSS below VDD with 0.096 um between them. The first VSS
strap lies at 2.529 to 2.817 um and the first VDD strap at 2.913 to 3.201 um
above the slice's south edge, and the last VDD strap at 208.113 to
208.401 um. The top's M8 straps lie over them and join them through M7 where
the M7 straps cross, and the top's grid carries power on M8 and M9 from the
bumps.

Static IR drop
~~~~~~~~~~~~~~

The static IR-drop limit is 3% of the supply on each rail. The drops of the
two levels add, so the limit is split between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Allocation
     - Measured
     - Run
   * - top grid, bumps to the slices' M6 pins
     - 2.4%
     - 1.17% (8.17 mV)
     - *mqr_top, sign-off run 5*
   * - slice grid
     - 0.6%
     - 0.41% (2.90 mV)
     - *risk_slice, sign-off run 6*
   * - both
     - 3%
     - 1.58%
     - ``make own-ir-sum``, *Own checks, run 4*

Both rest on an SRAM power of 6 mW
for each 256x128 SRAM and 4 mW for each 256x64 SRAM at full access rate, which
are estimates because the kit has a typical view only.

Idle power
----------

With clocks running and no traffic the standard-cell power must be at most 15%
of the workload's. On the layouts of *mqr_top, sign-off run 5* at the typical
corner it is 1.659 mW at idle against 47.226 mW in the workload, 3.51% (``make
own-idle-power``, *Own checks, run 4*), and 4.81% at the slow corner for
reference. The activity comes from the bench's workload run and from
the idle window at the end of its idle run, the power from the routed
netlists of both levels with extracted parasitics, and the SRAMs are left out.
Before the top's clock gates the idle figure was 9.50 mW against 50.41 mW,
18.9% (*Own checks, run 1*, on *mqr_top, routed run 1*).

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

The chain lengths are those of the stitch steps of *mqr_top, routed run 2* and
of the slice that it holds. ASAP7's scan flop has only an inverted output, so a
chain inverts the shifted data once for each flop on it. A chain of odd length
returns its input inverted. The slice's scan ports are budgeted 3.14 ns in and
3.19 ns out in ``shift`` (Slice port budgets).

The chains are stitched in the layout, and ``scan_out`` is 0 in the RTL. A
shift simulation through all 26 chains flushed every one of the 25,267 scan
flops on the layouts of *mqr_top, sign-off run 5* (*Own checks, run 4*).

``make views`` has written the hand-off views of both levels from the layouts
of *mqr_top, sign-off run 5* and *risk_slice, sign-off run 6*, and ``make
views-check`` passed on each.

Open items
----------

* The release runs (``signoff run --release``) of both levels are recorded
  in *Releases of pahang-mqr*, one section for each release.
* The sign-off DRC deck runs on a drawn fifth of a die's 10 um windows.
  On release 2.3, five draws on the top passed and together checked 749 of
  its 1,440 windows, and three on the slice 75 of its 220 (*DRC draws, run
  3* and *run 6*). Antennas are not checked because the kit has no antenna
  rules.
* Legs of one key one cycle apart, closer than the requirements' same-key
  spacing of two cycles, cost the slice a cycle each, and at the end of a
  message such a chain moves the header by a cycle for each leg after the
  first. No rule at the port can avoid it, because a registered
  ``leg_ready`` cannot see the next key (*Plan of pahang-mqr*, section
  Pipeline).
* The header limit under contention rests on the dispatcher's rules and
  the bench's cases (*Bench, release 2.2 repairs, run 1*, *Bench, leg
  credits at dispatch, run 1*), not on a proof for every stream. The bounds of 17 wait states for a record
  access and 23 cycles for a fill are derived in the plan, and the bench
  sees up to 13 wait states.
* SRAM timing and power rest on the kit's typical-only SRAM model.
