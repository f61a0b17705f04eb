Bench, leg credits at dispatch, run 1
=====================================

The bench's ``credits`` run (commit a3c2be4) on release 2.2's RTL (commit
c5ee6a1) and on release 2.3's (commit eda5fb6), in the four-state simulator
and in Verilator::

   make bench RUN=credits                                        # seed 1
   make bench RUN=credits SEED=N                                 # seeds 2 to 10
   make bench RUN=credits SIM_ARGS_credits="+test=credits +seed=N +messages=0"
   make bench bench-verilator                                    # every run of the head

Sign-off's bench takes at most 12 runs, so the same phases now end the
``same_key`` run (commit e96f8c8), drawn from a generator started afresh as
the ``credits`` run's were, and ``+test=credits`` runs them alone outside
the lists. The ``same_key`` run fails on release 2.2's RTL (140 assertion
failures) and passes on release 2.3's with the figures below.

Cause
-----

Release 2.2's port counted the work that each slice owes its grant and its
banks from the edge that takes a leg, less one a cycle, and counted every
leg as one grant cycle. A leg that waits at dispatch for a status slot, for
example while ``rej_ready`` is low, runs its count down before it reaches
the slice, and a leg taken one cycle behind a leg of its key costs the slice
a second grant cycle, because the slice grants a key at most every other
cycle. In both cases the slice owed more than the counts showed, its six
leg credits ran out, and the port went on taking legs that then waited at
dispatch. The dispatcher's assertion ``leg_credit_at_dispatch`` failed.

Release 2.3 keeps for each slice a reserve of leg credits, the credits less
the counted legs taken and not yet accepted, and takes a leg only while
every slice keeps one for the next leg. A leg taken one edge after a counted
leg of its key adds a second grant cycle to its slice's count (*Plan of
pahang-mqr*, section Credits and status slots).

The run
-------

After bring-up with zero limits and a write of 0 to CONTROL, the run sends:

* one 16-leg message to slice 2 over keys 0x0DA (row 27, bank 0) and 0x1DE
  (row 59, bank 1) with ``leg_valid`` held high, in the order that release
  2.2's port takes at edges 0, 1, 2, 4, 5, 6, 8, 9, 11, 12, 13, 15, 16 and
  17;
* 300 messages of 8 to 48 legs over two to six keys of one slice, the key
  drawn for every leg, a third of them with fills of those keys and a third
  with record reads of that slice, each sent with egress idle;
* 24 messages of 64 legs on every cycle, never a key right behind itself,
  half passing and half rejected by the zero limits, with fills of
  quantity 0 on about half the cycles and ``rej_ready`` low for 20 to 80
  cycles and high for 5 to 45.

The bench counts, for every run, the legs that the port takes one cycle
behind a taken leg of their key (F), and holds each timed header to 15 + F
cycles. The first two parts give 301 timed headers.

Result
------

On release 2.2 the run fails on the assertion, in the four-state simulator
143 times (exit status 1) and in Verilator at the first failure::

   ERROR: rtl/top/mqr_dispatch.sv:519: [ProcAssertFail] concurrent assertion failed
          Time: 2398363  Scope: mqr_tb.dut.u_dispatch.leg_credit_at_dispatch
   [2398000] %Error: mqr_dispatch.sv:519: Assertion failed in mqr_tb.dut.u_dispatch.leg_credit_at_dispatch: 'assert' failed.

The first failure is at edge 18 after the first leg of the 16-leg message.
The third part alone (``+messages=0``) fails on release 2.2 at seeds 1 to
5, with 3 to 8 failures a seed.

.. list-table::
   :header-rows: 1

   * - Figure (four-state simulator)
     - Release 2.2
     - Release 2.3
   * - assertion failures, seed 1
     - 143
     - 0
   * - seeds 2 to 10
     - not run
     - every seed passes
   * - worst header in the run (``credits_header_latency_cycles``)
     - 21
     - 15 at every seed
   * - most legs one cycle behind their key in a timed message
     - 17
     - 18 to 21
   * - worst header less those legs
     - 15
     - 13 or 14
   * - ``legs_per_cycle`` (workload)
     - 0.886
     - 0.885

On release 2.3, seed 1, the port takes the 16 legs of the first message
at edges 0, 1, 2, 5, 6, 7, 10 and so on to 25, three legs in five cycles
where release 2.2 took three in four, because each leg one cycle behind its
key now owes its second grant cycle. The workload, whose keys are uniform,
keeps its rate. Every run of the head (commit db9b74b) passes in both
simulators; the ``same_key`` run with the credits phases takes 4.7 s in
Verilator.

What was not shown
------------------

* The header check at 15 + F passes on release 2.2 too (its worst header
  less F is 15), so without assertions the run would not catch the defect.
  A check at 15 would, but the interface allows a cycle for each leg one
  cycle behind its key.
* Verilator stops at the first assertion failure, so that the third part
  fails on release 2.2 alone rests on the four-state simulator.
* The existing ``mixed`` run with halts passed on release 2.2 at seeds 3 to
  22, so no earlier run exposed the defect.
* The reserve is checked for every slice before each leg, whatever slice
  the next leg goes to, because the ready is registered. No rate was
  measured for long streams that keep one slice's reserve low.
