Bench, release 2.1 repairs, run 1
=================================

The bench of commit c6bfebe on release 2.0's RTL (commit 4dc03c2) and on
release 2.1's (commit 5296ba3), seed 1, in the four-state simulator::

   make bench RUN="latency ahb resets" SIM_DIR=...   # release 2.0's tree with the new bench and model
   make bench SIM_DIR=...                             # the head, every run

Writes cut by ``fab_rst_n``
---------------------------

Release 2.0's AHB slave saw ``fab_rst_n`` only through its two-flop
synchronizer, so at the first two ``fab_clk`` edges after the fall it still
copied ``HWDATA`` into a record request and into ``HALT``. The bench's master
kept ``HWDATA`` through a reset, and its loop of resets in each cycle of a
write wrote the field again before reading it back, so the bench could not
see this. The master now drives IDLE from the fall and changes ``HWDATA``,
to 0 at the fall (asynchronous style) or to random values from the next edge
(synchronous style).

On release 2.0 the ``ahb`` run fails 8 times, each a record write cut in the
first cycle of its data phase (alone or behind a read) or in the second
behind a read, with both master styles::

   MISMATCH run=ahb seed=1 time=14386.370ns field 2 after fab_rst_n in cycle 0 of a write, 0.0 ns into the cycle, asynchronous master: expected OKAY 00000b31 or 00002f7c, seen OKAY 00000000
   MISMATCH run=ahb seed=1 time=17518.370ns field 2 after fab_rst_n in cycle 0 of a write behind a read, 0.0 ns into the cycle, asynchronous master: expected OKAY 0000a38a or 0000ce70, seen OKAY 00000000

The ``resets`` run fails on the CONTROL writes of 1 cut while legs stream:
legs accepted after the fall are sent to their slices and 18 frames leave.
It also fails on release 2.0's earlier halt timing, which the new bench no
longer expects, so its count (419) mixes both::

   MISMATCH run=resets seed=1 time=50252.917ns over-length or halted word of leg key=1459 seq=116 index=0 bid=0@1676095895 ask=0@3374173453: expected c2d9ba0000000000, seen c32e3e0000000000 first

Release 2.1's slave raises a record request two edges after taking the
write data at the first data-phase edge, and ``HALT`` takes a CONTROL write
two edges after its data phase, so the synchronizer has shown any fall
before the sample. Both runs pass on the head.

Header latency under contention
-------------------------------

Each leg held one of six status slots of its slice for 11 cycles, so the
seventh and eighth legs of a burst to one slice waited at dispatch after the
port had taken them. Release 2.1 has 12 slots a slice, takes a leg only
while every slice has three free leg credits, and holds a fill while legs of
its slice are in flight, for at most 16 cycles (*Plan of pahang-mqr*,
section Credits and status slots).

The ``latency`` run now holds every header timed with egress idle to 15
cycles. On release 2.0 it fails 27 times::

   MISMATCH run=latency seed=1 time=9581.561ns header latency of message 131 with egress idle: expected at most 15 cycles, seen 18

.. list-table::
   :header-rows: 1

   * - Figure (seed 1)
     - Release 2.0
     - Release 2.1
   * - ``header_latency_cycles``
     - 22 (seven and eight legs to one slice: 18 to 20; with fills offered
       on every cycle: 21 and 22)
     - 13
   * - ``decision_latency_cycles``
     - 11
     - 11
   * - ``legs_per_cycle`` (workload)
     - 0.893
     - 0.894
   * - ``halt_bound_cycles`` (from the edge at which ``HALT`` takes the
       write)
     - not comparable (release 2.0 takes the write two edges earlier)
     - 2
   * - ``ahb`` run: data phase of a record access alone and queued
       behind a read, longest wait
     - 8 and 9 cycles, 8 wait states
     - 10 and 10 cycles, 9 wait states

Every run of the head passes in this simulator. The longest record access
over all runs took 9 wait states, and 10 in ``same_key``. The Verilator runs are in
*mqr_top, sign-off run 7*.

Not covered: legs of one key one cycle apart, closer than the
requirements' same-key spacing, cost the slice a cycle each and move the
header by as much (*Interface of pahang-mqr*, section Latency and
throughput). The random loaded messages redraw a key that repeats the
previous leg's, so no timed header includes such a chain. Only seed 1 (and
seed 2 of ``mixed_2``) was run.
