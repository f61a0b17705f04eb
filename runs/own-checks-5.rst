Own checks, run 5 (release 1.1)
===============================

The project's own checks on release 1.1's top (the ECO's layout in
``build/mqr_top_eco``, holding the slice of *risk_slice, sign-off run 6*),
with the patched RTL and bench::

   make own-checks-eco

It runs every own check with the ECO's netlist, parasitics, DEF, RTL and
bench in place of release 1.0's (``tools/own_checks.mk`` takes them from
variables since this change). The IR sum ran in the same command before the
ECO's sign-off report existed and failed for that reason alone
(``build/signoff/mqr_top_eco/report.json: No such file or directory``). Run
again on the report of *mqr_top_eco, sign-off run 1*, it refused the report
as that of ``mqr_top_eco``, not ``mqr_top``; the level's name is now a
variable too (``OWN_TOP_NAME``), and the third run passed. The bad cases were not run again, since
no check changed apart from where it takes its inputs.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Release 1.1
     - Release 1.0 (*Own checks, run 4*)
   * - flat timing, every slice copy, func and shift, SS and FF
     - pass
     - no negative slack; boundary hold at least 56.8 ps (FF)
     - no negative slack; 56.7 ps
   * - skew across the levels
     - pass
     - 33.2 / 36.5 ps at SS / FF (``clk``), 8.1 / 4.1 ps (``fab_clk``)
     - 33.2 / 36.5 ps, 6.0 / 3.0 ps
   * - slice budgets against flat timing
     - pass
     - every group within its budget; leg requests 210.0 to 251.5 ps
       against 345 ps; narrowest margins 20.5 ps (status outputs) and
       7.7 ps (record access responses, minimum)
     - 210.1 to 251.4 ps; 41.4 and 7.8 ps
   * - four-state reset
     - pass
     - every output known after reset, the new flops included
     - pass
   * - scan shift
     - pass
     - 26 chains, 25,279 flops flushed (12 more; ``fab_clk`` chain 109)
     - 25,267 flops
   * - targets
     - pass
     - slice start utilization 51.9%, aspect 1.600, channels 10.2 um,
       549 pins on their sides
     - the same
   * - SLVT share
     - pass
     - slice 2.91%, top 2.88% (683 cells)
     - 2.91%, 2.79% (652)
   * - idle power, TT
     - pass
     - 1.672 mW against 44.248 mW, 3.78% (limit 15%)
     - 1.659 mW against 47.226 mW, 3.51%
   * - IR sum
     - pass
     - top 1.166% and slice 0.414%, 1.580% against 3%
     - 1.167% and 0.414%, 1.580%

Idle power by unit and group (``scripts/idle_compare.py``, from the
breakdown rows that the idle check prints, idle run, TT, mW). The script
refused a log without breakdown rows (exit 2) and an older breakdown log
whose rows do not add up to its figure (exit 1) before this use.

.. list-table::
   :header-rows: 1

   * - Unit or group
     - 1.0
     - 1.1
     - Change
   * - clock tree (trunk and leaf buffers)
     - 0.5601
     - 0.5636
     - +0.0035
   * - ``u_dispatch`` registers
     - 0.0866
     - 0.0889
     - +0.0023
   * - ``u_halt_sync`` (new)
     - 0
     - 0.0023
     - +0.0023
   * - ``u_leg_ingress`` registers
     - 0.0667
     - 0.0689
     - +0.0022
   * - ``u_reject_merge`` registers
     - 0
     - 0.0019
     - +0.0019
   * - ``u_ahb_slave`` registers
     - 0.0057
     - 0.0069
     - +0.0012
   * - top-level logic without a unit
     - 0.8053
     - 0.8041
     - -0.0012
   * - by group: registers, clock tree, logic, leakage
     - 0.2115, 0.5761, 0.8053, 0.0660
     - 0.2214, 0.5796, 0.8041, 0.0665
     - +0.0099, +0.0035, -0.0012, +0.0005

The idle standard-cell power rose by 0.013 mW (0.8%). The rise lies in the
units that gained flops and in the clock tree that now drives them, since
the new flops hang on free-running leaves: the two
synchronizer stages of ``u_halt_sync``, the halt bits of the ingress
register and its skid entry, ``message_halted`` and ``over_length_halted``
in the dispatcher, and the over-length FIFO's two halted bits, which the
RTL clocks behind the merge's gate and the ECO gives a hold multiplexer on a
free leaf instead. The slices and the clock gates are unchanged.

The percentage rose more, from 3.51% to 3.78%, because the workload figure
fell by 2.98 mW. The bench's bring-up now writes 0 to CONTROL and waits
2,000 ``clk`` cycles before the traffic, so the workload run is 30,013
cycles long instead of 28,013, and its activity, which covers the whole
run, is averaged over the longer time. That alone gives 47.226 x 28,013 /
30,013 = 44.08 mW, within 0.17 mW of the measured figure.

The rise from 3.10% to 3.51% between runs 3 and 4 of release 1.0 cannot be
broken down now: run 3's activity and logs were overwritten by run 4. Run
4's own explanation, a 27 ps longer clock tree at SS and other repair
buffers in the new top, stands as the reason given then.
