risk_slice, sign-off run 10
===========================

Release 2.0's slice at release 2.3, and its whole sign-off with the release
bars. The slice's RTL and layout are unchanged, but its sign-off runs the
top's bench with the whole design, which release 2.3 changed, so the
bench's figures and the power on its workload were recorded first::

   signoff run signoff/risk_slice.toml -j 4 --record --only bench,power --out build/signoff-rec/risk_slice
   make signoff-slice SIGNOFF_FLAGS=--release

and, after the slice's bench list gained the ``credits`` run (commit
b5d1d62), again::

   signoff run signoff/risk_slice.toml -j 8 --record --only bench,power --out build/signoff/risk_slice
   signoff run signoff/risk_slice.toml -j 8 --release --out build/signoff/risk_slice

and, after the credits phases moved into the ``same_key`` run (commit
e96f8c8), the release run once more::

   signoff run signoff/risk_slice.toml -j 8 --release --out build/signoff/risk_slice

The later runs ran on eight threads, which is ``make signoff-slice`` with
more threads, to leave time for the top's release run.

Layout
------

The machine's build folder was empty, so the slice was built again from
RTL by ``make slice-ci`` and ``make slice-stitch slice-cts slice-route
slice-views slice-gds``. Its routed DEF and LEF abstract have release
2.0's SHA-256 (``b45984292ebe`` and ``7ec59301ffbe``). The views are
written one corner a session.

First release run
-----------------

The first release run failed on mutants alone::

   FAIL  mutants      1 of 2 items passed, 3761 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 21 (all): rtl/slice/risk_slice_intake.sv:55: u_leg_intake.write_select[1] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 6)

Mutant 21 makes every arrival at the slice's leg intake also write entry
1, so it shows only when an arrival comes while a request waits in the
intake. Release 2.3's port keeps the leg intake shallower than release
2.2's did, and no run of the slice's list brought a second leg in while one
waited. Forced into ``u_slice0`` in a scratch copy of the bench, the
mutation fails the ``credits`` run (four mismatches on frames and status
words at seed 1) and passes every other run, so the slice's list gained
``credits``. The mutant was not changed and the design was not changed for
it.

Second release run
------------------

With the ``credits`` run the second release run caught mutant 21 and
passed every check but one::

   FAIL  design       13 of 14 items passed, 48 s
           fail bench/runs: 13 runs (at most 12)
   PASS  mutants      2 of 2 items passed, 1849 s

The credits phases now end the ``same_key`` run, drawn from a generator
started afresh, so both lists hold 12 runs again. The forced mutation
fails the ``same_key`` run (five mismatches).

Result
------

::

   PASS  coverage     3 of 3 items passed, 999 s
   PASS  bench        15 of 15 items passed, 1084 s
   PASS  gatesim      24 of 24 items passed, 1622 s
   PASS  power        3 of 3 items passed, 1640 s
   PASS  drc          3 of 3 items passed, 1721 s
   PASS  ir           2 of 2 items passed, 1726 s
   PASS  mutants      2 of 2 items passed, 1777 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS risk_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The third release run took 30 minutes on eight threads, most of it
beside a CI run. Its report gives ``release`` true and nothing left
unrun. The record check held 29 figures, two more than before, the credits
phases' header and chained legs.

Survivors are 13, 18, 23 and 30 of all, and 90, 91 and 95 of control, as
in *risk_slice, sign-off run 9*; mutant 21 is caught again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (*risk_slice, sign-off run 9*)
     - Release 2.3 (this run)
   * - setup and hold slack
     - +70.3 ps, +5.4 ps
     - +70.3 ps, +5.4 ps
   * - static IR drop
     - 0.49%
     - 0.49% (3.40 mV)
   * - power on the top's workload, TT
     - 56.14 mW
     - 56.12 mW
   * - mutants caught
     - 86.7% of 30, 85% of 20 in control
     - 86.7% of 30, 85% of 20 in control
   * - bench: legs a cycle, latencies (decision, header), halt bound
     - 0.890, 11, 13, 2
     - 0.893, 11, 13, 2; credits phases: header 15 with 21 legs one
       cycle behind their key

The slice's sign-off bench list now differs from the top's only in its
``mixed`` run with seed 2, which runs without halts.
