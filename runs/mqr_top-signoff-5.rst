mqr_top, sign-off run 5
=======================

The top built again with its slice-input registers held over their pins,
on the unchanged slice of *risk_slice, sign-off run 6*, and its whole
sign-off with that slice's report in place from the start::

   make top-place top-stitch top-cts top-route top-gds
   signoff run signoff/mqr_top.toml -j 4 --record --out build/signoff/mqr_top

Why
---

*Own checks, run 3* failed one item on the top of *mqr_top, sign-off run
4*: ``make own-slice-budget`` read the leg requests into ``u_slice0`` at
428.2 ps at SS against the slice's budget of 345 ps::

   FIGURE slice_budget_ps_dsp_in_u_slice0_func_ss max 428.2 min 57.7 setup_slack 381.8 hold_slack 147.1
   FIGURE slice_budget_ps_dsp_in_u_slice1_func_ss max 220.0 min 72.8 setup_slack 586.2 hold_slack 155.4

Diagnosis
---------

A trace of every slice input back through buffers and inverters to its
register, on the global placement and the routed database of run 4, showed
the register of most inputs within 2 um of its pin, and a few far from it:
``u_band.slice_dsp_valid[0]`` at x = 189.2 um against its pin at 22.1 um
(167 um, over slice 1), ``u_band.slice_fil_valid[0]`` 86 um away, and the
fill payload registers of ``u_slice3`` about 60 um west of their pins. Their
places were already set by global placement. The top times each slice by
its timing view, which gives these inputs far more than their budget, and
the flat setup slack of the leg request was 381.8 ps, so neither timing-driven
placement nor repair had any reason to keep the register near the slice.
The register's own fan-in paths, from the main reset synchronizer and the
dispatch logic, had 328 ps of slack or more.

Fix
---

The top's global placement step now moves each register that drives a
slice input through buffers and inverters only, and stands more than 20 um
aside its pin, over the pin with the cells between it and the pin, keeping
its row; the placement step legalizes them (*Integration notes of
pahang-mqr*, section Slice port budgets). On this top 52 registers moved,
among them the valid, reset and record-request registers of ``u_slice0``
and ``u_slice3``.

The first build with that placement routed at -4.2 ps of setup in the
flow's report (+84.6 ps before): after global routing the repaired nets
were rerouted, and the estimate fell from +22.6 ps to -38.4 ps on the paths
from ``rej_ready`` into ``u_dispatch.slots_used``, one through a 31 ps hold
buffer that the shift mode's hold repair had put on the func-critical
input. The routing step now repairs setup once more where the rerouted nets
miss it, keeping every buffer, and repairs hold in both modes again. The
second build's global route ended at -14.1 ps in the estimate and routed at
+30.0 ps (flow's report, SS), hold +6.3 ps.

Result
------

SIGNOFF PASS at the top. It took 113 minutes on four threads, with the own
checks, a clean-checkout rebuild and the views running beside it; drc
ended last::

   PASS  slack        36 of 36 items passed, 2646 s
   PASS  power        4 of 4 items passed, 3001 s
   PASS  clocks       16 of 16 items passed, 3606 s
   PASS  ir           2 of 2 items passed, 3979 s
   PASS  mutants      2 of 2 items passed, 5321 s
   PASS  drc          3 of 3 items passed, 6797 s
   SIGNOFF PASS mqr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - sign-off run 4
     - sign-off run 5
   * - setup slack, SS
     - +80.8 ps
     - +29.8 ps, ``mac_ready`` to the packer's clock gate enable
   * - hold slack, FF
     - +5.3 ps
     - +8.8 ps, ``u_dispatch.dsp_beat[77]`` to a scan input of the
       ingress skid buffer
   * - clock skew / port skew, SS
     - 41.8 / 15.8 ps
     - 29.1 / 13.4 ps
   * - clock latency, SS
     - 431.3 ps
     - 458.3 ps
   * - static IR drop
     - 1.17% (8.17 mV)
     - 1.17% (8.17 mV, VSS; VDD 0.78%)
   * - power, workload at TT
     - 258.6 mW
     - 258.9 mW, of which 248.7 mW in the SRAMs and slices
   * - cells, synthesis / placed
     - 15,717 / 23,671
     - 15,717 / 23,342
   * - cell area
     - 3,704 um2
     - 3,691 um2
   * - wire length
     - 316,822 um
     - 316,413 um
   * - cells of all levels, synthesis (sign-off's count) / placed
     - 84,863 / 105,319
     - 84,863 / 104,990
   * - mutants caught, all / control
     - 93.3% / 95%
     - 93.3% / 95%
   * - leg requests into ``u_slice0``, flat at SS (own check)
     - 428.2 ps, budget 345 ps
     - 214.5 ps; 210.1 to 251.4 ps over the four copies

The setup slack fell by 51 ps, but the top's worst path is now a port
input into a clock gate enable, no slice boundary path. The record of
``runs/signoff.csv`` holds the figures of this run. The survivors are 18 and
23 of all and 93 of the control mutants, as in run 4.

A clean checkout at the commit of this layout rebuilt both levels into an
empty build folder: DEF, netlist, parasitics and the top's synthesized
netlist equal these byte for byte, and klayout's layout comparison finds
the GDS of both levels identical.

The same layout then passed the release run (``signoff run
signoff/mqr_top.toml -j 4 --release``): SIGNOFF PASS with 30 checks, the
record among them with 24 of 24 figures within the record of this run, in
102 minutes (*Releases of pahang-mqr*, section Release 1.0).
