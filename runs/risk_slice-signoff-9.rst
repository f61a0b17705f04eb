risk_slice, sign-off run 9
==========================

Release 2.0's slice at release 2.2, and its whole sign-off with the release
bars. The slice's RTL and layout are unchanged, but its sign-off runs the
top's bench with the whole design, which release 2.2 changed, so the
bench's figures and the power on its workload were recorded first::

   signoff run signoff/risk_slice.toml -j 4 --record --only bench,power --out build/signoff-rec/risk_slice
   make signoff-slice SIGNOFF_FLAGS=--release

Layout
------

The build folder of *risk_slice, sign-off run 8* was kept, because none of
the slice's inputs changed. Its routed DEF and LEF abstract have release
2.0's SHA-256 (``b45984292ebe`` and ``7ec59301ffbe``).

Result
------

::

   PASS  bench        15 of 15 items passed, 2425 s
   PASS  coverage     3 of 3 items passed, 2452 s
   PASS  power        3 of 3 items passed, 2578 s
   PASS  ir           2 of 2 items passed, 2769 s
   PASS  gatesim      24 of 24 items passed, 2878 s
   PASS  drc          3 of 3 items passed, 2888 s
   PASS  mutants      2 of 2 items passed, 3034 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS risk_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 51 minutes on four threads, beside two DRC draws of
the top (*DRC draws, run 5*) and the top's record run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (*risk_slice, sign-off run 8*)
     - Release 2.2 (this run)
   * - setup and hold slack
     - +70.3 ps, +5.4 ps
     - +70.3 ps, +5.4 ps
   * - static IR drop
     - 0.49%
     - 0.49% (3.41 mV)
   * - power on the top's workload, TT
     - 56.01 mW
     - 56.14 mW
   * - coverage, lines and branches
     - 99.69%, 99.32%
     - 99.69%, 99.32%
   * - mutants caught
     - 93.3% of 30, 85% of 20 in control
     - 86.7% of 30, 85% of 20 in control
   * - bench: legs a cycle, latencies (decision, header), halt bound
     - 0.892, 11, 13, 2
     - 0.890, 11, 13, 2 (the halt bound now from the data phase of a
       write of 1)

Mutants 13 and 18
-----------------

Slice mutants 13 and 18 survive again. Both change the window's ``free``
and ``landing`` terms for entries that are only reached while four or
more write-backs wait, and the write-window phase of ``same_key`` caught
them on release 2.1's top (*Bench, write-window phase, run 1*). Release
2.2's dispatcher takes a leg only while each bank owes at most five cycles
before it, and sends fills and record accesses only to a calm slice, so the
write-backs no longer pile up. A monitor of every slice's held window
entries on a scratch copy of the bench (not committed) counted at most
three in ``same_key``, ``workload``, ``latency`` and ``mixed``, and in
about 500 contended probe messages with fills on every cycle and record
accesses back to back; release 2.1 reached four in ``same_key`` (1,284
cycles) and ``latency``. No stream through this top has been found that
reaches the entries these mutants change, so no bench run of the top can
show them. They stay listed as survivors, with 23, 30, 90, 91 and 95
(*risk_slice, sign-off run 8*).

The slice's power is still averaged over the whole bench run; its
configuration has no traffic window.
