mqr_top, sign-off run 7
=======================

Release 2.1's top: the repaired RTL (commits cd703de and 5296ba3) laid out
again from synthesis by the released scripts, with the placement fix of
commit 7f065c3, on release 2.0's slice built again (*risk_slice, sign-off
run 8*). The figures that moved were recorded first, then the whole run was
made with the release bars::

   make top-layout
   signoff run signoff/mqr_top.toml -j 6 --record --only bench,placement,exceptions,slack,power,size,routing --out build/signoff-rec/mqr_top
   signoff run signoff/mqr_top.toml -j 4 --record --only constrained --out build/signoff-rec/mqr_top-constrained
   signoff run signoff/mqr_top.toml -j 8 --record --only power --out build/signoff-rec/mqr_top-power
   signoff run signoff/mqr_top.toml -j 8 --release --out build/signoff/mqr_top

Layout
------

The floorplan places every signal pin from release 1.1's list, and the
top's LEF abstract, written by ``make build/views/mqr_top/mqr_top.lef``, is
byte for byte release 1.1's (SHA-256 ``cac41e65f33a``), which release 2.0's
matched pin for pin (*Pins and outline, release 2.0 against release 1.1*).
The slice's LEF and routed DEF, built again, have release 2.0's SHA-256
(``7ec59301ffbe`` and ``b45984292ebe``).

``buffer_ports`` passed by ``scan_en`` in this placement, the first time
that the flow's fallback buffered a port by hand. The first layout's
netlist then named the buffer's output net ``net_scan_en`` where the
parasitics kept ``scan_en``, which the own flat-timing check refused
(*Own checks, run 7*). The port now keeps its net (commit 7f065c3). Every
stage found the 912 spares as placed, the farthest register lies 22.9 um
from an island, and the router left no violation.

Result
------

::

   PASS  power        4 of 4 items passed, 1740 s
   PASS  slack        36 of 36 items passed, 1844 s
   PASS  mutants      2 of 2 items passed, 2142 s
   PASS  ir           2 of 2 items passed, 2379 s
   PASS  drc          3 of 3 items passed, 2608 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mqr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release run took 48 minutes on eight threads, beside two DRC draws of
three threads each (*DRC draws, run 4*). The power figure needed the
slice's report, so the first record run's power check ended in ERROR (no
``build/signoff/risk_slice/report.json`` while the slice's release run was
under way) and power was recorded once that run had passed.
``timed_endpoints`` (24,718 to 28,482) was recorded by a run of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (*mqr_top, sign-off run 6*)
     - Release 2.1 (this run)
   * - setup slack, SS
     - +78.2 ps, ``mac_ready`` to the packer's clock gate
     - +50.4 ps, ``rej_ready`` to ``u_dispatch.slots_used[3]``
   * - hold slack, FF
     - +9.3 ps
     - +6.4 ps, ``u_dispatch.over_length_key[1]`` to a status FIFO entry
       (scan input)
   * - cells at synthesis (registers), placed
     - 15,695 (5,339), 23,505
     - 17,493 (6,238), 26,160 (912 spares among them)
   * - cell area, utilization
     - 3,749 um2
     - 4,277 um2 (128.0 um2 of spares), 64.8% of the core with the SRAMs
   * - wire length
     - 311,636 um
     - 327,209 um
   * - power on the workload, TT, traffic window
     - 252.5 mW
     - 252.2 mW (2,379.75 to 30,496.3 ns)
   * - static IR drop
     - 1.13%
     - 1.13% (7.92 mV on VSS at ``u_slice2``)
   * - legs a cycle, latencies (decision, header), halt bound
     - 0.893, 11, 13, 2
     - 0.892, 11, 13, 2 (the header now over contended messages, the halt
       bound from the edge at which ``HALT`` takes the write)
   * - mutants caught
     - 93.3% of 30, 95% of 20 in control
     - 93.3%, 95%; survivors 18, 23 and 93 as before

The top grew by 899 registers, 840 of them the six more entries of each
slice's status FIFO. The worst setup path is now the status slot release,
from ``rej_ready`` through the reject merge's release count into the slot
counters, with 50.4 ps to spare.
