mqr_top, routed run 2
=====================

The top rebuilt from synthesis with the branch clock gates in the RTL and
leaf gates from synthesis, on the slice rebuilt against its new port
budgets::

   make top-route top-gds

The idle-power report of *Own checks, run 1* was the reason for the change:
9.50 mW at idle against 50.41 mW in the workload (18.9%), of which 5.86 mW
were the top's register clock pins and 3.10 mW its clock tree.

Causes and fixes
----------------

**Leaf gates without a test enable.** Synthesis put in 213 gates for 2,725
register bits and tied their SE pins low, which would stop the scan chains
behind them. The scan step now moves each gate's SE to ``scan_en`` (213
moved) and removes the tie cells that are left without a load. The stitch
step's check that ``scan_en`` reaches every gate and flop then passed.

**SRAMs on a gated clock.** The first netlist simulation of the workload
failed from message 16 on::

   MISMATCH run=latency seed=1 time=1022.109ns mac_data: expected known bits, seen 0Xxx0000xxxxxxxxxxxxxxxx00xxxxxx 0 0
   MISMATCH run=latency seed=1 time=1023.143ns entry 0 of message 16: expected 02bc0000e3a40675..., seen 00000000...

The ring SRAMs wrote rows 8 to 10 of buffer A at the right addresses with
known data, but read back unknown data from them. The clock tree step hangs
each SRAM on a buffer of its own, fed from the net above the nearest leaf
buffer of a scan flop. With the top gated, that leaf was behind a unit's
clock gate (``clkbuf_0__06216_``), so the SRAMs lost every edge that the
unit did not need. The step now picks the nearest cell that the free clock
feeds (a leaf buffer of ungated flops or a clock gate) and makes the SRAM's
buffer its sibling. A first fix, the nearest ungated leaf buffer, lay 107
and 192 um away, and its long wire clocked an SRAM at 658 ps at SS, some
200 ps after the registers' mean. The sibling of ``u_egress.u_gate`` and
``u_ring.u_queue_gate`` lies 31 and 38 um away. It clocks the SRAMs at 311
and 328 ps at SS, about 100 ps ahead of the registers behind the gates
(416 to 446 ps), which costs setup into the SRAMs and gives hold; the
routed setup slack below includes it. The alignment lines of the clock tree
and routing steps counted the SRAM clock pins as registers (their spread
read 135 ps at SS); they now leave them out, as the flat skew check does.

**Slices late against the gated registers.** After the tree the slice pins
landed 17 to 23 ps late, over the 20 ps that the step allows::

   tree     ss  top registers 438.2 / 445.7 / 483.3 ps, slices +17.9 +17.0 +12.4 +19.9
   tree     ff  top registers 233.3 / 242.2 / 261.2 ps, slices +20.3 +19.4 +14.3 +22.9
   Error: cts.tcl, 345 u_slice0 clock pin is 20.3 ps off the top's mean arrival

The step used to delay the band's registers, which shared the feed nets of
the slice gates. They now sit behind band gates, and a buffer on those nets
moved nothing (moving the slice gates up the tree made them later still, by
the wire from the root). Every other load of the nets from the clock port
down to the slice gates now gets one buffer, a copy of the tree buffer on
that path, so that the whole register side is one buffer later. In the final
build that was not needed (worst offset 10.3 ps, within the tolerance of the
next step).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - routed run 1
     - routed run 2
   * - cells at synthesis
     - 19,531
     - 15,713
   * - clock gates
     - 4
     - 226 (13 in the RTL, 213 from synthesis)
   * - setup slack at SS (flow, extracted)
     - +51.0 ps
     - +50.9 ps
   * - hold slack at FF (flow, extracted)
     - +11.3 ps
     - +2.9 ps
   * - hold buffers
     - 3,556
     - 4,551
   * - slice pin offsets after routing, SS / FF
     - +4.9 to +8.9 / +4.8 to +9.3 ps
     - +1.6 to +3.0 / +4.5 to +5.5 ps
   * - flat skew across the levels, SS / FF
     - 22.1 / 21.0 ps
     - 30.2 / 29.1 ps
   * - flat setup and hold, func and shift, SS and FF
     - no negative slack
     - no negative slack, boundary hold at least 52 ps
   * - idle power, TT
     - 9.50 mW of 50.41 mW, 18.9%
     - 1.66 mW of 47.52 mW, 3.5%

The flat figures are from ``make own-flat-timing own-clock-skew
own-idle-power`` on this layout. The placement reached 64% utilization, and
detailed routing ended with 0 violations.
