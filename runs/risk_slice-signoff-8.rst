risk_slice, sign-off run 8
==========================

Release 2.0's slice, built again at release 2.1 on a new build folder, and
its whole sign-off with the release bars. The slice's RTL is unchanged, but
its sign-off runs the top's bench with the whole design, which release 2.1
changed, so the bench's figures and the power on its workload were recorded
first::

   make slice-ci
   make slice-stitch slice-cts slice-route slice-views slice-gds
   signoff run signoff/risk_slice.toml -j 4 --record --only bench,power --out build/signoff-rec/risk_slice
   make signoff-slice SIGNOFF_FLAGS=--release

Layout
------

The synthesized netlist and the routed DEF have the SHA-256 of release
2.0's (``b45984292ebe`` for the DEF), and so has the LEF abstract
(``7ec59301ffbe``). The GDS differs only in the header's date. Every figure
of the layout (slack, area, wire length, IR drop) equals *risk_slice,
sign-off run 7*'s.

Two earlier runs of this session were stopped before a verdict. The first
had built its mutant bench while the bench was being edited and refused a
mixed bench and RTL. The second would have compared the old bench figures
(the loaded header figure was 15 and is 13) against the new bench and was
stopped once that was seen, before any result.

Result
------

::

   signoff run signoff/risk_slice.toml -j 4 --release --out build/signoff/risk_slice

   PASS  bench        15 of 15 items passed, 2312 s
   PASS  power        3 of 3 items passed, 2360 s
   PASS  ir           2 of 2 items passed, 2490 s
   PASS  gatesim      24 of 24 items passed, 2573 s
   PASS  drc          3 of 3 items passed, 2644 s
   PASS  mutants      2 of 2 items passed, 2746 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS risk_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (*risk_slice, sign-off run 7*)
     - Release 2.1 (this run)
   * - setup slack, SS
     - +70.3 ps
     - +70.3 ps, ``r_record[0]`` to ``u_check.c1_fail[2]``
   * - hold slack, FF
     - +5.4 ps
     - +5.4 ps
   * - static IR drop
     - 0.49%
     - 0.49% (3.41 mV on VDD)
   * - power on the top's workload, TT
     - 56.16 mW
     - 56.01 mW
   * - mutants caught
     - 93.3% of 30, 85% of 20 in control
     - 93.3%, 85%; survivors 23 and 30 of all and 90, 91 and 95 of
       control, as before (*Bench, write-window phase, run 1*)
   * - bench: legs a cycle, latencies (decision, header)
     - 0.893, 11, 13
     - 0.892, 11, 13

The slice's power is still averaged over the whole bench run; its
configuration has no traffic window.
