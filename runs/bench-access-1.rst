Bench, record accesses beside legs, run 1
=========================================

Release 2.2's first top sign-off (*mqr_top, sign-off run 8*) left three
new control mutants alive, all in the record access's patience in
``mqr_dispatch``: 93 closes the leg port whenever an access waits, 102
never closes it, and 106 flips bit 3 of the patience count. The bench of
commit b4f9713 holds every record access that no reset cuts to the
interface's limit of 17 wait states, and its ``ahb`` run gains a phase:

* 200 legs to one bank of one slice keep that slice busy while reads and
  writes of other keys of that bank go on back to back. At least eight
  must end during the stream, each within the limit.
* The same 240 legs to three slices are sent twice, the second time with
  record reads of the fourth slice, and ``leg_ready`` must fall in as many
  cycles both times.

On scratch copies of the RTL with each mutant, in the four-state
simulator::

   93:  MISMATCH ... cycles of leg_ready low beside record reads of a slice without legs: expected 0, seen 6
   102: MISMATCH ... wait states of read HADDR=00b1c ...: expected at most 17, seen 108

Mutant 106 passes and is equivalent: the sum's bit 3 flips at every step,
so the count runs 0, 9, 2, 11, 4, 13, 6, 15, 8 and still reaches 8 at the
eighth step and no earlier. A monitor of the count on the scratch copy
saw the port close in the same 45 cycles of the run as on the head.

The checks of sign-off that run the bench were made again with this bench
on the unchanged layouts of *risk_slice, sign-off run 9* and *mqr_top,
sign-off run 8*::

   signoff run signoff/mqr_top.toml -j 8 --only bench,coverage,mutants,gatesim --out build/signoff-bench-top
   signoff run signoff/risk_slice.toml -j 4 --only bench,coverage,mutants,gatesim --out build/signoff-bench-slice

   mqr_top:
   PASS  bench        16 of 16 items passed, 341 s
   PASS  coverage     3 of 3 items passed, 343 s
   PASS  gatesim      24 of 24 items passed, 929 s
   PASS  mutants      2 of 2 items passed, 1018 s
   risk_slice:
   PASS  coverage     3 of 3 items passed, 1145 s
   PASS  bench        15 of 15 items passed, 1438 s
   PASS  gatesim      24 of 24 items passed, 1505 s
   PASS  mutants      2 of 2 items passed, 1631 s

Both runs are partial (``--only``) and judge only the bench's checks; the
layouts and every other check are those of the release runs named above.
The bench's figures did not move.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench of 8a57a19 (release runs)
     - Bench of b4f9713 (these runs)
   * - top mutants caught, all / control
     - 93.3% / 80%
     - 93.3% / 90%; survivors 18 and 23 of all, 95 and 106 of control
   * - slice mutants caught, all / control
     - 86.7% / 85%
     - 86.7% / 85%; survivors 13, 18, 23 and 30 of all, 90, 91 and 95 of
       control
   * - coverage, lines / branches
     - top 98.86% / 98.38%, slice 99.69% / 99.32%
     - unchanged
   * - ``ahb`` run, longest record access
     - 9 wait states
     - 12 wait states (a record access to a busy bank)

Top survivors 18, 23 and 95 are release 1.0's (*mqr_top, sign-off run 3*,
where 95 had the number 93). Slice survivors 13 and 18 are discussed in
*risk_slice, sign-off run 9*, and 23, 30, 90, 91 and 95 in the earlier
slice records.
