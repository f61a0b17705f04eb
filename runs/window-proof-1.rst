Write-window proof, run 1
=========================

The slice's write window cannot overflow, neither in the released RTL nor
under sign-off's slice mutant 23. Both results come from unbounded proofs on
the slice's RTL from reset, by k-induction and by abc pdr. Mutant 23 can
therefore only move the cycle of a grant under a full window. It stays a
survivor of the bench for that reason, and no longer as a possible lost
update. The commands were::

   make model-window-proof
   make model-window-proof WINDOW_TOTAL_DESIGN=5 WINDOW_PROOF_DEPTH=16 WINDOW_PROOF_OUT=build/window_proof/bad_total
   make model-window-proof WINDOW_PROOF_DEPTH=1 WINDOW_PROOF_OUT=build/window_proof/bad_depth

The last two are bad inputs and must fail (Checks of the check).

Model
-----

``model/formal/window_proof.py`` builds the slice as ``window_reach.py``
does. It copies the RTL into ``build/window_proof``, gives the SRAMs free
read data and takes over the input rules of *Bench, write-window phase,
run 1*, which are assumptions of every proof here:

* one reset: ``rst_n`` low for the first six cycles, then high for good, and
  no request while it is low,
* legs and fills only within their credits (6 and 4), a credit coming back in
  the same cycle as ``dsp_credit`` or ``fil_credit``,
* one record access at a time, a new one only after the response of the
  last.

Each abstraction only adds behaviours, so a proof of no overflow holds for
the full slice under these rules:

* The six SRAMs read free data in every cycle, which includes every value a
  real SRAM can return.
* Every register starts from a free value. The reset clears the control
  state.
* Credits come back sooner than the top returns them.
* The RTL's own assertion blocks are left out. They hold no design logic.

Mutant 23 is applied to the RTL as ``c1_reserve`` without ``c1_kind.fill``.
Sign-off's mutant list gives it on the netlist as ``u_check.c1_kind[1]`` stuck
at 0 in ``c1_kind.leg | c1_kind.fill``, in the logic of ``u_check.c1_reserve``.
The two were matched by reading, not by an equivalence check.

Properties
----------

Every assertion is checked from cycle 7, the first cycle after the slice's
reset register has cleared the pipeline. The window total counts a fill in
check 1 in both variants, also where the mutant's arbiter leaves it out.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Meaning
     - Design
     - Mutant 23
   * - ``no_overflow``
     - no writer in check 2 while all six entries are held (the condition of
       the window's ``window_slot_free``)
     - proved
     - proved
   * - ``window_total``
     - ``a_reserve``, ``b_reserve``, ``r_reserve``, ``c1_reserve`` or a fill in
       check 1, ``c2_writer`` and the held entries add up to at most the bound
     - at most 6 (the condition of the slice's ``window_within_limit``),
       proved
     - at most 7, proved
   * - ``reset_held``
     - the slice's reset register is low in cycles 1 to 6
     - proved
     - proved

``window_total`` is a strengthening invariant. It closes the induction at a
length of 1 for the design and 2 for the mutant, where ``no_overflow`` alone
needs 5. ``reset_held`` keeps a short induction from starting at cycle 6
with the reset register high.

The bound of 7 under the mutant follows from the arbiter. A grant needs the
arbiter's count at 5 or less, and that count is the total less a fill in
check 1 and less the entries that are landing, so one grant can raise the
total to 7 but not beyond. An overflow needs a total of 7 with no reserving
request ahead of check 2, and then the total was 7 with no entry landing in
each of the two cycles before it. Neither cycle had room for any grant, not
even a record read. With no bank read, both banks write back in the first of
them, so an entry is landing in the second, which contradicts the overflow.
The proofs do not rest on this argument, which only explains why the
induction is short.

Result
------

From ``make model-window-proof``, 12 minutes 10 seconds in all, with at
most two solver processes at a time:

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Length
     - Verdict
     - Time
   * - design, with ``window_total``
     - smtbmc, yices
     - 12
     - pass, base case and induction
     - 8 s
   * - mutant 23, with ``window_total``
     - smtbmc, yices
     - 12
     - pass, base case and induction
     - 8 s
   * - design, without ``window_total``
     - smtbmc, yices
     - 12
     - pass, base case and induction
     - 25 s
   * - mutant 23, without ``window_total``
     - smtbmc, yices
     - 12
     - pass, base case and induction
     - 6 s
   * - design, without ``window_total``
     - abc pdr
     - unbounded
     - pass, converged
     - 17 s
   * - mutant 23, without ``window_total``
     - abc pdr
     - unbounded
     - pass, converged
     - 20 s
   * - design, cover of a total of 6
     - smtbmc, yices
     - 20
     - reached at step 13
     - 215 s
   * - mutant 23, cover of a total of 7
     - smtbmc, yices
     - 20
     - reached at step 14
     - 366 s
   * - planted fault (no reservations, DR-3)
     - smtbmc, yices
     - 24
     - base case fails on ``no_overflow`` at step 18, as required
     - 53 s

Lines from the logs of the mutant's runs and of the planted fault::

   [window] engine_0.induction: ##   0:00:00  Temporal induction successful.
   [window] summary: engine_0 (smtbmc yices) returned pass for basecase
   [window] summary: engine_0 (smtbmc yices) returned pass for induction
   [window] DONE (PASS, rc=0)
   [window] engine_0: Proved output 1 in frame 8.
   [window] engine_0: Proved output 0 in frame 2 (converged).
   [window] summary: engine_0 (abc pdr) returned PASS
   [window] engine_0: ##   0:06:02  Reached cover statement in step 14 at risk_slice: total_at_bound
   [window] summary:   failed assertion risk_slice.no_overflow at risk_slice.sv:568.7-568.67 step 18

The covers show that both bounds are tight in the model. Under the mutant
the total reaches 7, one more than the design allows, yet no overflow
follows. The covers' traces were not replayed on the slice with its SRAMs,
so a total of 7 in the full slice rests on the model, where free read data
can decide whether a leg writes. No
deeper cover of an overflow was run, because the proofs exclude one, and so
there is no trace to replay and no bench case to write. The traces of the
planted fault and of the covers are under ``build/window_proof``.

Shorter inductions, run by hand with the same script, fixed the lengths
given above:

.. list-table::
   :header-rows: 1

   * - Induction length
     - Design, with / without ``window_total``
     - Mutant 23, with / without ``window_total``
   * - 1
     - pass / not run
     - undecided / not run
   * - 2
     - pass / not run
     - pass / not run
   * - 4
     - not run / undecided
     - pass / undecided
   * - 5
     - not run / pass
     - not run / pass

On a copy of the generated sources with the credit and record-access rules
removed, both proofs with ``window_total`` still passed at length 12. So no
overflow needs only the reset rule. That was a single run outside the make
target.

Checks of the check
-------------------

The script passes a proof only when SymbiYosys ends with ``DONE (PASS,
rc=0)`` and the engine's summary reports pass for the base case and the
induction (or PASS for abc pdr), and a cover only when it is reached. Each
named assertion or cover must be in the model, or the run stops before any
engine starts. These failures were seen:

* A wrong invariant: the design with a total of 5 at length 16 failed its
  base case on ``window_total`` at step 13, and ``make`` stopped with exit 2.
* Too short an induction: at length 1 the mutant's induction failed on
  ``no_overflow`` and ended UNKNOWN, and ``make`` stopped with exit 2.
* The mutant with the design's bound of 6 ended UNKNOWN at length 4 in 41 s.
  At length 12 it ran into the 40-minute limit, ended TIMEOUT and failed.
  Both runs were made with an earlier version of the script, which also
  asserted that at most one record access is in flight.
* A run stopped by its process id after four minutes (the design with a
  total of 5 at length 12, same earlier version) ended without a verdict
  and failed.
* An early version of the script counted ``$assert`` cells. The SystemVerilog
  frontend makes ``$check`` cells, so the count was 0 and the run ended with
  ERROR. The script now names each assertion instead.
* abc pdr on the planted fault found no counterexample within 40 minutes and
  ended TIMEOUT, so the script failed. abc pdr has failed only by the time
  limit, never on a counterexample, and the make target's fault run uses
  k-induction.

What is not proved
------------------

* The proofs cover the RTL with its SRAMs abstracted. For the netlists they
  rest on sign-off's equivalence of netlist and RTL.
* Only one reset is modelled. A later reset clears the same registers.
* That mutant 23 gives the same results and records as the design, apart
  from their cycles, is not proved. Its change reaches only the arbiter's
  count, so without an overflow it moves grants but drops no writer. The
  bench's reference model is not cycle-exact (*Bench, write-window phase,
  run 1*), so it cannot see the change.
