Own checks, run 7 (release 2.1)
===============================

The project's own checks on release 2.1: the top of *mqr_top, sign-off run
7* holding the slice of *risk_slice, sign-off run 8* (release 2.0's slice,
built again), with release 2.1's RTL and bench::

   make own-flat-timing
   make own-checks OWN_CHECKS="own-clock-skew own-slice-budget own-reset-x own-scan-shift own-targets own-slvt own-idle-power own-spares"
   make own-ir-sum

The IR sum needs both levels' sign-off reports and ran after them. The
first flat-timing run, on the top's first layout of this release, failed in
all four sessions::

   FIGURE unannotated_loaded_drivers_func_ss 1
   port_buffer_0/Y
   flat_timing: 1 loaded drivers have no parasitics

The placement's fallback for a port that ``buffer_ports`` passes by (here
``scan_en``) moved the port to a new net and left the buffer driving a net
named like the port, which the netlist writer renamed and the parasitics did
not. The port now keeps its net (commit 7f065c3), and every check below ran
on the layout that followed.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Release 2.1
     - Release 2.0 (*Own checks, run 6*)
   * - flat timing, every slice copy, func and shift, SS and FF
     - pass
     - no negative slack; boundary hold at least 44.0 ps (FF)
     - no negative slack; 39.4 ps
   * - skew across the levels
     - pass
     - 29.8 / 36.9 ps at SS / FF (``clk``), 2.7 / 2.3 ps (``fab_clk``)
     - 31.3 / 34.2 ps, 3.0 / 3.2 ps
   * - slice budgets against flat timing
     - pass
     - every group within its budget; leg requests 203.3 to 232.8 ps
       against 345 ps at SS; narrowest margins 48.7 ps (scan inputs) and
       17.9 ps (result outputs, minimum)
     - 192.1 to 230.3 ps; 50.9 and 9.1 ps
   * - four-state reset
     - pass
     - no unknown output in 600 cycles after reset
     - pass
   * - scan shift
     - pass
     - 26 chains, 26,178 flops flushed, the spare flops on none
     - 25,279 flops
   * - targets
     - pass
     - slice start utilization 51.9%, aspect 1.600, channels 10.2 um,
       549 pins on their sides
     - the same
   * - SLVT share
     - pass
     - slice 2.68%, top 3.56% (931 of 26,160 cells)
     - 2.68%, 4.96% (1,165 of 23,505)
   * - idle power, TT
     - pass
     - 1.587 mW against 47.994 mW over the traffic window (2,379.751 to
       30,582.101 ns), 3.31%
     - 1.574 mW against 48.157 mW, 3.27%
   * - IR sum
     - pass
     - top 1.131% and slice 0.487%, 1.618% against 3%
     - top 1.134% and slice 0.487%, 1.621% against 3%
   * - spare inventory
     - pass
     - slice 32 islands, 512 cells, 2.08% of its cell area, farthest
       register 18.7 um; top 57 islands, 912 cells, 2.99%, 22.9 um
     - slice the same; top 3.41%, 22.9 um

The top holds 899 more registers than release 2.0's (6,238), most of them
the six more entries of each slice's status FIFO in the reject merge, so
its cell area rose from 3,749 to 4,277 um2 and the spares' share from 3.41%
to 2.99%, still above the floor of 2%. The SLVT share fell because the new
placement's repair took fewer SLVT cells on the band.
