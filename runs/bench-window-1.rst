Bench, write-window phase, run 1
================================

The bench's ``same_key`` run gained a phase that fills the slice's write
window (commit 4048efa), and the checks of sign-off that run the bench were
made again on the unchanged layouts of *risk_slice, sign-off run 6* and
*mqr_top, sign-off run 5*::

   signoff run signoff/risk_slice.toml -j 4 --only design,bench,coverage,mutants,gatesim,power --out build/signoff/risk_slice-bench7
   signoff run signoff/mqr_top.toml -j 4 --only design,bench,coverage,mutants,gatesim,power --out build/signoff/mqr_top-bench7
   make model-window

Why
---

Three slice mutants survived every run of the bench: 13 and 18, which
change the ``free`` and ``landing`` terms of the window's entries, and 23,
which stops a fill in check 1 from counting against the window. The record
of *risk_slice, sign-off run 5* left them as weaknesses of the bench, since
no run had taken the window past four entries and whether a fifth entry can
be reached at all had not been shown.

Diagnosis
---------

A bounded cover of the slice from reset (``make model-window``,
``model/formal/window_reach.py``: the slice's RTL with its SRAMs reading free
data, legs and fills within their credits, one record access at a time)
reaches the allocation of the fifth entry at step 18. Its trace shows how:
legs and fills of distinct keys of one bank granted back to back, a leg of
the other bank among them, and one record read of the first bank in the
middle of the burst. A record read reserves no entry, but its bank read
holds back that bank's write-backs, so the held entries pile up. The
writer bursts of ``same_key`` had legs and fills, but their record accesses
came after each burst.

The new phase sends 200 bursts into bank 0 of slice 0, each of 8 to 16
writing legs with a fill beside each, now and then a leg to bank 1, and one
to three record reads of bank 0 issued at a random point up to 30 cycles
into the burst. After the phase every touched record is read back and
compared with the reference model. A probe of the window's allocations on a
scratch copy of the RTL (not part of the repository) counted the fifth entry
4, 5 and 4 times in seeds 1 to 3, and never a sixth. The runs whose figures
sign-off records (workload, latency, short, idle) did not change.

Result
------

::

   risk_slice-bench7:
   PASS  design       14 of 14 items passed, 38 s
   PASS  bench        15 of 15 items passed, 1357 s
   PASS  coverage     3 of 3 items passed, 1370 s
   PASS  gatesim      24 of 24 items passed, 1460 s
   PASS  power        3 of 3 items passed, 1563 s
   PASS  mutants      2 of 2 items passed, 1625 s
   mqr_top-bench7:
   PASS  design       14 of 14 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 1112 s
   PASS  bench        16 of 16 items passed, 1113 s
   PASS  gatesim      24 of 24 items passed, 1417 s
   PASS  mutants      2 of 2 items passed, 1858 s

Both runs are partial (``--only``) and judge only the bench's checks; the
layouts and every other check are those of the whole runs named above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (sign-off runs 6 and 5)
     - After
   * - slice mutants caught, all / control
     - 26 of 30 (86.7%) / 17 of 20 (85%)
     - 28 of 30 (93.3%) / 17 of 20 (85%)
   * - top mutants caught, all / control
     - 93.3% / 95%
     - 93.3% / 95% (same survivors 18, 23 and 93)
   * - coverage, lines / branches
     - slice 99.69% / 99.32%, top 98.42% / 98.18%
     - unchanged
   * - length of the ``same_key`` run
     - 18,090 cycles
     - 35,181 cycles, 0.57 s on the RTL and 3.0 to 3.9 s on the slice's
       netlists; the longest run is still 49,711 cycles
   * - power, workload
     - slice 57.76 mW, top 258.9 mW
     - unchanged
   * - bench figures (throughput, latencies, idle window)
     - 0.893 legs a cycle, 11 and 13 cycles
     - unchanged

Mutants 13 and 18 now fail ``same_key`` on the read-back: with the fifth
entry freed before its write-back, the positions of fill keys read back
short of the model's. Checked before the change on sign-off's mutated
netlist of run 6 in a scratch build: with 40 bursts seed 1 still passed
them; from 100 bursts on, seeds 1 to 3 each failed both.

The slice's survivors are now 23 and 30 of all mutants and 90, 91 and 95 of
the control mutants; 30, 90, 91 and 95 keep the reasons of *risk_slice,
sign-off run 5*.

Mutant 23
~~~~~~~~~

Mutant 23 still survives. It changes only the count against which the
arbiter grants: with a fill in check 1 and the window full, it lets one
request in a cycle early. Its only failure that a port can show would be an
overflow, a writer reaching check 2 with all six entries held, which loses
that writer's update. ``make model-window`` (depth 36 cycles from the start
of reset, about 30 cycles of traffic) gives:

.. list-table::
   :header-rows: 1

   * - Cover
     - Design
     - Mutant 23
   * - fifth entry allocated
     - step 18
     - step 17
   * - four entries held
     - step 17
     - step 17
   * - five entries held
     - not reached
     - step 19
   * - sixth entry allocated
     - not reached
     - step 19
   * - six entries held, overflow
     - not reached
     - not reached

So the mutant holds one entry more than the design can within the depth,
but reaches no overflow in it; an unreached cover within a depth proves
nothing beyond it. In the scratch probe the mutant allocated the fifth entry
84 times in 1,000 bursts of the new phase, against 25 for the design, and
never the sixth. The script fails when ``sby`` is missing or a run ends
without a verdict for every cover: seen with ``sby`` off the path, and on a
run of depth 3 whose log shortened the list of unreached covers, before the
script read the task's verdict file instead. The figures above are from the
script as committed. Without an overflow the mutant differs from the design only
in the cycle at which a request is granted under a full window, which the
bench cannot see: it would need a cycle-exact model of the slice's
pipeline. Mutant 23 stays a survivor and a listed weakness of the bench.
