mqr_top_eco, ECO runs and sign-off run 1
========================================

Release 1.1's top is release 1.0's routed top with the trading halt added
by a functional ECO (*Plan of pahang-mqr*, section Release 1.1: trading
halt). Three layout runs of the ECO decided its scripts; the third is the
release build, judged by a whole sign-off run::

   make eco
   signoff run signoff/mqr_top_eco.toml -j 6 --record --out build/signoff/mqr_top_eco

.. image:: mqr_top_eco.png

The picture shows the cells that the ECO added in red. They lie in the top's
logic band above the slices, at the AHB slave, dispatcher, packer and
reject merge, with a few beside the ring SRAMs on the east edge.

ECO runs
--------

The first run copied each changed register's whole new cone. The change of
``leg_accept`` reaches the select of the leg ingress register's 128
multiplexers, so each multiplexer was copied, and the old ones were swept
with the hold buffers behind them, which repair then added back. Sign-off's
logic checks passed, but its timing read -1.2 ps at SS (``leg_valid`` to
the ingress clock gate's enable), where the router's own extraction had read
+2.2 ps, and the new flops, left at their logic, read up to 129 ps of clock
slew at TT against a limit of 60::

   fail setup/func/SS: -0.001204 ns (at least 0), leg_valid to clockgate$_14/ENA
   fail slew/func/TT: 128.62 ps (at most 60), u_ahb_slave.u_halted_sync.stage1$_DFF_P_/CLK; 5 of 5339 pins over

Three fixes followed. The patch generator now keeps an old gate where
moving at most three of its pins gives the new function (commit 8db948f),
so the multiplexers stay and only their select moves. The routing stage
repairs setup to 10 ps rather than 0. The edit stage hangs each new flop on
the leaf with the nearest register of its clock and places it beside that
register (commit 1d468a2). The second run, in a scratch folder, had the
first fix and the setup target but not the clock change, and still failed
the slew limit; it set the size goals. The third run had all three.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells copied
     - Swept
     - Added
     - Removed
     - Resized
     - Nets rerouted
     - SS setup (sign-off)
     - Clock slew
   * - 1, whole cones
     - 482
     - 736
     - 1,045
     - 737
     - 114
     - 3,283
     - -1.2 ps
     - 129 ps, fail
   * - 2, pins moved, scratch
     - 320
     - 259
     - 652
     - 260
     - 85
     - 1,886
     - +8.2 ps
     - 129 ps, fail
   * - 3, release build
     - 320
     - 259
     - 623
     - 260
     - 77
     - 1,850
     - +12.0 ps
     - pass

In the release build, routing the patch alone left SS setup at -304.5 ps
(the new ``u_leg_ingress.out_data[128]`` behind the halt copy) and FF hold
at +6.5 ps. Two repair rounds brought the router's figures to +10.8 ps and
+13.2 ps. Detailed routing ended with no violation in each round. One start
cell moved (``hold8234``, resized and legalised by repair).

Sign-off run 1
--------------

::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 5338 s
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS mqr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (*mqr_top, sign-off run 5*)
     - Release 1.1
   * - setup slack, SS
     - +29.8 ps (``mac_ready`` to the packer's clock gate)
     - +12.0 ps (``leg_valid`` to ``u_leg_ingress.skid_valid``)
   * - hold slack, FF
     - +8.8 ps
     - +12.9 ps
   * - cells at synthesis, placed
     - 15,717, 23,342
     - 15,769, 23,705
   * - registers
     - 5,327
     - 5,339
   * - cell area
     - 3,691 um2
     - 3,723 um2
   * - power on the workload, IR drop
     - 258.9 mW, 1.17%
     - 258.4 mW, 1.17%
   * - legs a cycle, latencies (decision, header)
     - 0.893, 11, 13
     - 0.893, 11, 13
   * - halt bound, halted legs a cycle
     - not applicable
     - 2 edges (goal at most 3), 0.667
   * - mutants caught, all and control
     - 93.3%, 95%
     - 93.3%, 95% (survivors 18, 23 and 93, as in release 1.0)

The frozen check holds ports, pins, pin order, outline, the places of the
start cells and the clock tree against release 1.0's routed top, with 274
named exceptions written by ``eco/frozen_except.py`` from the ECO's change
report: the 260 swept cells, the one moved cell and the 13 register names
that the change adds (one a rename by synthesis of
``u_packer.entries_released[1]``). The size goals (800 cells added, 120
resized, 5 moved, 2,300 nets rerouted) were set from the second run, before
the release build, and hold. No mutant survives in the new logic.

The setup margin of the top fell from 29.8 to 12.0 ps, because the halt
copy now enters the ingress register's ready logic. The ``leg_valid`` port
budget and every other constraint are release 1.0's. Not run here: the
release bars (run apart, see *Releases of pahang-mqr*, section Release
1.1), and the DRC deck beyond its default draw of 288 of 1,440 windows
(two more draws in *DRC draws, run 1*).
