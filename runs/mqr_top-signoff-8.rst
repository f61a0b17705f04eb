mqr_top, sign-off run 8
=======================

Release 2.2's top: the repaired RTL (commit 041c31a) laid out again from
synthesis by the released scripts, on release 2.0's slice (*risk_slice,
sign-off run 9*). The figures that moved were recorded first, then the
whole run was made with the release bars::

   make top-layout
   signoff run signoff/mqr_top.toml -j 4 --record --only bench,placement,exceptions,slack,size,routing,constrained --out build/signoff-rec/mqr_top
   signoff run signoff/mqr_top.toml -j 8 --record --only power --out build/signoff-rec/mqr_top-power
   signoff run signoff/mqr_top.toml -j 8 --release --out build/signoff/mqr_top

Layout
------

Two trial layouts of earlier versions of the dispatcher's rules came first,
each judged by sign-off's ``slack`` and ``electrical`` checks alone. In the
first, the port's inputs reached the payload clock gate of ``u_dispatch``
and the clock gates that synthesis put on the fill ingress's registers,
through the fill's and record access's admission, and setup was met by
6.1 ps at SS: those gates sit on an early branch of the tree, about 170 ps
ahead of the mean arrival that the input budget counts from. The payload
gate now opens on a waiting fill or access, and a fill's admission no
longer looks at the leg taken in its own cycle. The second layout, of the
released RTL, met setup by 49.3 ps.

The floorplan places every signal pin from release 1.1's list, and the
top's LEF abstract, written by ``make build/views/mqr_top/mqr_top.lef``, is
byte for byte release 1.1's (SHA-256 ``cac41e65f33a``). Every stage found
the 912 spares as placed, the farthest register lies 22.8 um from an
island, and the router left no violation.

Result
------

::

   PASS  bench        16 of 16 items passed, 446 s
   PASS  coverage     3 of 3 items passed, 448 s
   PASS  gatesim      24 of 24 items passed, 1416 s
   PASS  slack        36 of 36 items passed, 1698 s
   PASS  power        4 of 4 items passed, 1876 s
   PASS  ir           2 of 2 items passed, 2536 s
   PASS  mutants      2 of 2 items passed, 2822 s
   PASS  drc          3 of 3 items passed, 2989 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mqr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release run took 50 minutes on eight threads, beside two DRC draws of
three threads each (*DRC draws, run 5*). It ran the bench of commit
8a57a19.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (*mqr_top, sign-off run 7*)
     - Release 2.2 (this run)
   * - setup slack, SS
     - +50.4 ps, ``rej_ready`` to ``u_dispatch.slots_used[3]``
     - +49.3 ps, ``leg_data[1]`` to ``u_dispatch.bank_backlog[13]``
   * - hold slack, FF
     - +6.4 ps
     - +3.8 ps, ``u_fill_ingress.out_data[35]`` to
       ``u_band.slice_fil_row[4]`` (scan input)
   * - cells at synthesis (registers), placed
     - 17,493 (6,238), 26,160
     - 18,202 (6,304), 27,081 (912 spares among them)
   * - cell area, utilization
     - 4,277 um2, 64.8%
     - 4,385 um2, 64.9% of the core with the SRAMs
   * - wire length
     - 327,209 um
     - 326,742 um
   * - power on the workload, TT, traffic window
     - 252.2 mW
     - 252.7 mW (2,379.75 to 30,658.6 ns)
   * - static IR drop
     - 1.13%
     - 1.13% (7.94 mV)
   * - coverage, lines and branches
     - not recorded in run 7
     - 98.86%, 98.38%
   * - legs a cycle, latencies (decision, header), halt bound
     - 0.892, 11, 13, 2 (from the edge at which ``HALT`` takes the write)
     - 0.890, 11, 13 (one-bank messages, fills and record accesses among
       them), 2 (from the data phase of a write of 1)
   * - mutants caught
     - 93.3% of 30, 95% of 20 in control
     - 93.3%, 80%; survivors 18 and 23 of all, 93, 95, 102 and 106 of
       control

The top grew by 66 registers and 709 cells, the dispatcher's grant and
bank counts for each slice and the patience counters. The worst setup path
is now the port's input into those counts.

Mutants
-------

Survivors 18, 23 and 95 are release 1.0's (*mqr_top, sign-off run 3*); 95
there had the number 93. The new control survivors 93, 102 and 106 are in
the record access's patience: 93 closes the leg port whenever an access
waits, 102 never closes it, and 106 flips bit 3 of the patience count. The
bench gained a phase in its ``ahb`` run and a wait-state limit on every
record access (commit b4f9713). On scratch copies of the RTL, 93 and 102
fail it, and 106 is equivalent: its count runs 0, 9, 2, 11, 4, 13, 6, 15, 8
and still reaches 8 at the eighth step and no earlier. The checks that run
the bench were made again on this layout with that bench (*Bench, record
accesses beside legs, run 1*).
