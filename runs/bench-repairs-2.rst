Bench, release 2.2 repairs, run 1
=================================

The bench of commit 8a57a19 on release 2.1's RTL (commit 76a399e) and on
release 2.2's (commit 041c31a), seed 1, in the four-state simulator and
in Verilator::

   make bench SIM_DIR=...              # release 2.1's RTL with the new bench and model
   make bench bench-verilator          # the head, every run

Headers when one slice's legs share a bank
------------------------------------------

Legs that all write one bank of a slice are granted at one in two cycles at
best, because each writes back into the bank that the next one reads.
Release 2.1's port took a leg while every slice had three free leg
credits, which assumed a grant a cycle, so several legs taken before a
message's last leg still waited in the slice's intake, and fills and record
accesses granted among them added more. Release 2.2 counts the work that
each slice owes its grant and each bank, takes a leg only while that work
fits, and sends fills and record accesses only to a calm slice (*Plan of
pahang-mqr*, section Credits and status slots).

The ``latency`` run now also times 32 messages of 12, 16, 32 and 48
passing legs of distinct keys in one bank of one slice, alone, with a fill
among them, with fills to that slice on every cycle and with AHB reads
and writes to that bank back to back, in every slice and both banks. On
release 2.1 it fails 16 of them::

   MISMATCH run=latency seed=1 time=12317.525ns header latency of message 170 with egress idle: expected at most 15 cycles, seen 17
   MISMATCH run=latency seed=1 time=12436.435ns header latency of message 171 with egress idle: expected at most 15 cycles, seen 16

Halt bound of writes of 1
-------------------------

Release 2.1 delayed every CONTROL write by two ``fab_clk`` edges, so a
write of 1 halted legs only from the sixth to tenth ``clk`` edge after its
data phase. Release 2.2 sets ``HALT`` at the edge that ends the data phase
of a write of 1 and cancels a write of 0 still on its way. Writes of 0 keep
the two edges that let a reset stop them.

The ``spec_cases`` run now ends with 32 zero-wait writes of 1 at random
phases of the two clocks, with a one-leg message offered on every ``clk``
cycle around each, and fails any leg accepted from the fourth ``clk`` edge
after the data phase that is not halted. ``halt_bound_cycles`` counts from
that edge and comes from these writes alone. Every fourth round also
writes 0 and then 1 back to back while halted, and the 0 must be
cancelled. On release 2.1 the run fails 882 times, on legs at edges 4 to
10 in every round and on the cancelled writes::

   MISMATCH run=spec_cases seed=1 time=7109.267ns over-length or halted word of leg key=1664 seq=0 index=0 bid=1@25783 ask=101@24454: expected c340000000000000, seen c207000100000000 first

Release 2.1 also fails ``rejects``, ``ahb`` and ``mixed_2`` on the new halt
model, which expects a write of 1 to act at once.

.. list-table::
   :header-rows: 1

   * - Figure (seed 1, four-state simulator)
     - Release 2.1
     - Release 2.2
   * - ``header_latency_cycles``
     - 19
     - 13
   * - ``decision_latency_cycles``
     - 11
     - 11
   * - ``halt_bound_cycles`` (from the data phase of a write of 1)
     - 10
     - 2
   * - ``legs_per_cycle`` (workload)
     - 0.894
     - 0.886
   * - longest record access over all runs
     - 10 wait states (``same_key``)
     - 13 wait states (``same_key``)

Every run of the head passes in both simulators, in 6.5 s in Verilator.
The Verilator figures are in *mqr_top, sign-off run 8*.

Probes beyond the bench
-----------------------

Scratch copies of the bench, not committed, timed random contended
messages on the head with its committed bench's checks: 2 to 48 legs, one
slice with or without legs to others, one bank, random banks or runs of
six, fills to that slice on every cycle or sparse, AHB reads or writes to
that slice back to back, with and without gaps. About 950 such headers,
the half of them with fills on every cycle and record accesses, all gave
13. Release 2.1 gave up to 19 on the same probes.

Not covered and weak:

* An AHB record access takes some 40 ``clk`` cycles to cross, so only one
  or two reach the slice during a message. The record-access variant is
  back to back on the bus, not in the slice.
* The header limit under contention rests on the dispatcher's rules and on
  these cases. It is not proved for every stream.
* Legs of one key one cycle apart, closer than the requirements' same-key
  spacing, still cost the slice a cycle each and are not in any timed
  header.
* Legs at the first three edges after a write of 1 may be judged either
  way, so the halt figure is the worst edge seen. Phase coverage is
  checked to a quarter of the ``clk`` cycle. The cancel case covers a write
  of 1 one ``fab_clk`` edge behind the write of 0 only.
* Only seed 1 (and seed 2 of ``mixed_2``) was run.
