mqr_top, sign-off run 6
=======================

Release 2.0's top: release 1.1's RTL rebuilt from synthesis by the released
scripts, with 57 islands of spare cells and every signal pin at release
1.1's place, on the slice of *risk_slice, sign-off run 7*. Whole sign-off
with the slice's report in place and the figures recorded::

   make top-place top-stitch top-cts top-route top-gds
   signoff run signoff/mqr_top.toml -j 8 --record --out build/signoff/mqr_top

Layout
------

The first layout placed the pins by ``place_pins`` and moved 352 of them
along their edges; the floorplan now places every pin from release 1.1's
list (*Pins and outline, release 2.0 against release 1.1*), and this is the
second layout. Stitching, the chain check and the tree left the spare flops
and gates out, every stage found the 912 spares as placed, the farthest
register lies 22.9 um from an island, and the router left no violation.
The synthesized netlist has 15,695 cells (release 1.1's synthesis of the
patched RTL: 15,769), with the same 5,339 registers.

Result
------

::

   PASS  slack        36 of 36 items passed, 2608 s
   PASS  mutants      2 of 2 items passed, 2948 s
   PASS  ir           2 of 2 items passed, 3597 s
   PASS  drc          3 of 3 items passed, 3722 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mqr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (*mqr_top, sign-off run 5*)
     - Release 1.1 (*mqr_top_eco, sign-off run 1*)
     - Release 2.0 (this run)
   * - setup slack, SS
     - +29.8 ps, ``mac_ready`` to the packer's clock gate
     - +12.0 ps, ``leg_valid`` to ``u_leg_ingress.skid_valid``
     - +78.2 ps, ``mac_ready`` to the packer's clock gate
   * - hold slack, FF
     - +8.8 ps
     - +12.9 ps
     - +9.3 ps, ``u_dispatch.over_length_sequence[5]`` to the
       over-length FIFO
   * - clock skew, latency at SS
     - 29.1 ps, 458.3 ps
     - not recorded
     - 30.9 ps, 457.8 ps
   * - cells at synthesis, placed
     - 15,717, 23,342
     - 15,769, 23,705
     - 15,695, 23,505 (912 spares among them)
   * - cell area
     - 3,691 um2
     - 3,723 um2
     - 3,749 um2 (128.0 um2 of spares)
   * - wire length
     - 316,413 um
     - 323,482 um
     - 311,636 um
   * - power on the workload, TT
     - 258.9 mW, whole run
     - 258.4 mW, whole run
     - 252.5 mW, traffic window (2,379.75 to 30,671 ns)
   * - static IR drop
     - 1.17%
     - 1.17%
     - 1.13%
   * - legs a cycle, latencies (decision, header)
     - 0.893, 11, 13
     - 0.893, 11, 13
     - 0.893, 11, 13
   * - halt bound, halted legs a cycle
     - not applicable
     - 2 edges, 0.667
     - 2 edges, 0.667
   * - mutants caught, all and control
     - 93.3%, 95%
     - 93.3%, 95%
     - 93.3%, 95% (survivors 18, 23 and 93, as before)
   * - cells of all levels, synthesis (sign-off's count)
     - 84,863
     - 84,915
     - 84,841

Worst paths
-----------

The top's setup margin is back above release 1.0's. Release 1.1's ECO
placed the halt copy beside release 1.0's cells and routed it into the
ingress register's ready logic, which cut the ``leg_valid`` paths to
+12.0 ps. Here the halt logic is placed with its unit from the start, and
the worst ``leg_valid`` paths (into the ingress clock gates' enables) have
+94.6 ps. The worst path is release 1.0's, ``mac_ready`` into the packer's
clock gate, now at +78.2 ps: the same logic placed afresh, on a top whose
pins stand where release 1.0's ``place_pins`` put them. The slice's setup
margin (+70.3 ps) is release 1.0's and 1.1's (+70.9 ps) within a
picosecond. Hold at FF is +9.3 ps at the top, between release 1.0's and
1.1's, and +5.4 ps in the slice, where release 1.0 had +11.5 ps: the slice's
repair keeps 6 ps of hold in hand and the extracted routing takes a little
of it on a few paths.

Not run here: the release bars, run apart (*Releases of pahang-mqr*,
section Release 2.0).
