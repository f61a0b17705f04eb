mqr_top, sign-off run 9
=======================

Release 2.3's top: the repaired RTL (commit eda5fb6) laid out again from
synthesis by the released scripts, on release 2.0's slice (*risk_slice,
sign-off run 10*). The figures that moved were recorded first, then the
whole run was made with the release bars::

   make top-layout
   signoff run signoff/mqr_top.toml -j 4 --record --only bench,placement,exceptions,slack,size,routing,constrained --out build/signoff-rec/mqr_top
   signoff run signoff/mqr_top.toml -j 4 --record --only bench --out build/signoff-rec/mqr_top-bench
   signoff run signoff/mqr_top.toml -j 8 --release --out build/signoff/mqr_top

The second bench record followed the move of the credits phases into the
``same_key`` run (commit e96f8c8) and wrote the same figures.

The power figure was not recorded again. A power record needs the slice's
report in ``build/signoff/risk_slice``: a first try beside the slice's
release run, which empties that folder, stopped with ``there is no file
build/signoff/risk_slice/report.json``, and a second on the partial report
of the slice's record run gave 28.48 mW, with no power for the four
slices in it (release 2.2's record, made after the slice's release run,
held 252.7 mW). The cause was not traced. That line of ``runs/signoff.csv`` was set back to release 2.2's
recorded 252.689 mW, and the release run's record check compares the new
figure with it.

Layout
------

The first layout of the repaired dispatcher missed setup after detailed
routing by 74.9 ps at SS, from ``leg_valid`` into
``u_dispatch.bank_backlog[16]``::

   leg_valid (in) -> rebuffer -> NAND2 -> AO221 -> OR2 -> BUF -> hold buffer (fanout 8) -> AND3 -> FA -> AOI21 -> three hold buffers -> bank_backlog[16]/D
   -74.9 slack (VIOLATED)

The port's leg reached the counts through the record access's admission
(an access waits at an edge at which the port takes a leg for its slice),
then through the count's adder, and hold repair had padded the end of the
path. The global-route estimate had it at -4.2 ps after repair, and the
routed wires took the rest. The RTL now forms each count with and without
the access ahead of the port's leg, which only picks one of them (commit
eda5fb6, the same function). The second layout met setup by 28.6 ps and
hold by 1.2 ps in the flow, and by 39.2 ps and 4.9 ps in sign-off's
``slack`` check. Its worst setup path is ``u_dispatch.sequence_next[2]`` to
``u_leg_ingress.out_data[102]``, the dispatcher's acceptance into the
ingress register.

The floorplan places every signal pin from release 1.1's list, and the
top's LEF abstract, written by ``make build/views/mqr_top/mqr_top.lef``, is
byte for byte release 1.1's (SHA-256 ``cac41e65f33a``). The router left no
violation, and the layout took 2 minutes 18 s from synthesis to GDS.

Result
------

::

   PASS  bench        16 of 16 items passed, 470 s
   PASS  coverage     3 of 3 items passed, 862 s
   PASS  gatesim      24 of 24 items passed, 1630 s
   PASS  slack        36 of 36 items passed, 1806 s
   PASS  power        4 of 4 items passed, 2073 s
   PASS  mutants      2 of 2 items passed, 2720 s
   PASS  ir           2 of 2 items passed, 2900 s
   PASS  drc          3 of 3 items passed, 3194 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS mqr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release run took 53 minutes on eight threads, with nothing else
running, and ran the bench of commit e96f8c8. Its report gives ``release``
true and nothing left unrun. The record check held 30 figures, power
among them at 252.95 mW against release 2.2's recorded 252.69 mW; each
slice counts with the 56.12 mW of its own run. Sign-off counts 87,359
cells over all levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (*mqr_top, sign-off run 8*)
     - Release 2.3 (this run)
   * - setup slack, SS
     - +49.3 ps, ``leg_data[1]`` to ``u_dispatch.bank_backlog[13]``
     - +39.2 ps
   * - hold slack, FF
     - +3.8 ps
     - +4.9 ps
   * - cells at synthesis, placed
     - 18,202, 27,081 (912 spares among them)
     - 18,213, 27,916 (912 spares among them)
   * - cell area
     - 4,385 um2
     - 4,446 um2
   * - wire length
     - 326,742 um
     - 331,273 um
   * - power on the workload, TT, traffic window
     - 252.7 mW
     - 253.0 mW (2,379.75 to 30,576.9 ns)
   * - static IR drop
     - 1.13%
     - 1.13% (7.93 mV)
   * - legs a cycle, latencies (decision, header), halt bound
     - 0.890, 11, 13, 2
     - 0.893, 11, 13, 2; credits phases: header 15 with 21 legs one
       cycle behind their key
   * - mutants caught
     - 93.3%, 90% (*Bench, record accesses beside legs, run 1*)
     - 93.3%, 90%; survivors 18 and 24 of all, 96 and 107 of control,
       release 2.2's 18, 23, 95 and 106 under new numbers

The top grew by 11 cells at synthesis, with the credit reserve and the
chained leg's flag, and by 835 placed cells; where the placed cells went
was not broken down.
