Plan of pahang-mqr
==================

pahang-mqr is the mass-quote encoder and pre-trade risk engine of the trading
NIC. The host writes quote tables one leg per beat. A leg that differs from
what was last sent is checked against the limits of its instrument, and the
legs that pass leave for the 100GbE MAC as the entries of one message. The
design is built in ASAP7 at 966.8 MHz as two levels: the top ``mqr_top`` and
four placements of the hardened partition ``risk_slice`` (``u_slice0`` to
``u_slice3``). It holds 26 SRAMs.

What is seen at the ports and registers is specified in *Interface of
pahang-mqr*. The sizes and margins below were derived before the first
synthesis. Where a run has since measured a figure, the figure is given with
the run that made it, and section Measured sizes compares the two. SRAM timing
and power remain estimates, because the kit models the SRAMs with a typical
view only.

Data flow
---------

Legs enter on the west edge and are registered there. The dispatcher decodes
the key, writes the raw leg into the assembly ring in arrival order, and sends
it on a broadcast bus along the band to the slice that owns it
(slice ``key[1:0]``, bank ``key[2]``, row ``key[10:3]``). Each slice owns 512
instruments in two banks. A bank has three SRAMs, one each for the quote,
position and param records.

The slice reads the three records of the key and drops the leg when it is
unchanged. Otherwise it runs the collar, clip and position checks and writes
the records back when the leg is accepted. It returns a short decision to the
packer at the east end and to the status merge at the west end, which builds a
status word for a reject or an overfill. Fills take the same path and the same
read-check-write pipeline, without a packer result. AHB record accesses cross
from ``fab_clk`` through one request and acknowledge handshake and reach the
slices as a third request type on that pipeline. A limit write therefore
cannot overwrite a position update in flight.

The packer keeps one survive bit per ring row. When all legs of a message are
decided it builds the header from counters in flops, sends it, and then reads
the survivors from the ring and sends each as a 32-byte entry of two beats.
Egress leaves on the east edge.

Pipeline
--------

Edges are counted from the ``clk`` edge that accepts a leg beat.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Stage
   * - 0
     - top, west
     - ingress register
   * - 1
     - top, west
     - dispatch register (slice select, ring row, credit and status slot)
   * - 2
     - band, over each slice
     - band register, one copy per slice, and the ring write on its way east
   * - 3
     - slice
     - intake FIFO
   * - 4
     - slice
     - arbiter grant, same-key spacing, window reservation, SRAM address
   * - 5
     - slice
     - SRAM read
   * - 6
     - slice
     - bank mux and window forward into the record register
   * - 7
     - slice
     - check 1 (forward from two ahead, equality, collar and clip compares,
       exposure adds)
   * - 8
     - slice
     - check 2 (limit compares, decision, write-window entry)
   * - 9
     - slice
     - result output register, earliest SRAM write-back
   * - 10
     - band
     - band register toward the packer and toward the status merge
   * - 11
     - top, east
     - packer (survive bit, decided count of the message)
   * - 12
     - top, east
     - message decided, header fields registered
   * - 13
     - top, east
     - first header beat in the egress register

The decision reaches the packer at edge 11 against a limit of 12 with no
contention, and the first header beat is valid at edge 13 after the last leg
against a limit of 15 with egress idle. The header is not read from SRAM,
which is what keeps it two edges behind the decision.

The latency run of the testbench measures both figures on 32 messages of one
to twelve legs with distinct keys, at most six legs a slice and 60 cycles
apart, so that nothing contends and egress is idle. Every one gives 11 cycles
to the decision and 13 to the header, in both simulators and from any run of
the same seed. The run also times the headers of contended messages with
egress idle: random keys, seven of ten legs in one slice, every leg in one
slice, seven and eight legs to one slice on consecutive cycles with and
without a fill to that slice among them, and such bursts with fills offered
to that slice on every cycle. The header figure that sign-off judges is the
worst of all of them, and the bench fails any header later than 15. The worst header path of such a message, a one-leg message
to ``u_slice0`` after all gates have closed, is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers
   * - 0
     - ``u_leg_ingress`` output register
   * - 1
     - ``u_dispatch`` valids, payloads (``payload_clk``) and message events;
       credit and status slot counted
   * - 2
     - ``u_band`` request registers (``band_clk``); the packer takes the
       event; the ring queue push
   * - 3
     - slice port register (intake head); the grant follows in this cycle
   * - 4 to 8
     - SRAM address, SRAM read, record register, check 1, check 2
   * - 9
     - slice result registers
   * - 10
     - ``u_band`` return registers
   * - 11
     - ``u_packer`` decision counts and survive bit
   * - 12
     - ``u_packer`` header register
   * - 13
     - ``u_egress`` output register, ``mac_valid`` with ``mac_sop``

Every gate on the path opens on the valid that it carries, so the gated
design takes the same 13 edges as the ungated one. No wait lies on this path.

Under contention the limit of 15 leaves two edges for waits after the last
leg is taken. A leg that the port has taken must therefore not wait at
dispatch or in its slice's intake, and a slice that falls behind must hold
legs at the port instead, where their latency has not started. The rules
of Credits and status slots do that: each slice has more status slots than
a leg holds cycles, the port takes a leg only while no slice owes more work
than it can do within two cycles of the next leg's arrival, and fills and
record accesses wait for their slice to run down. Legs of one key one cycle
apart, closer than the requirements' same-key spacing of two cycles, cost a
cycle each in the slice (see Same-key loop and write window). No rule at
the port can see them, because a registered ready cannot see the next key,
so a chain of such legs at the end of a message adds a cycle for each leg
after the first.

The longest wires of the pipeline are the broadcast from the dispatch register
to the band register over ``u_slice3`` and the result from the band register
over ``u_slice0`` to the packer. Each is up to about 420 um on the floorplan
below. On M6 the platform's RC setting gives 11.9 ohm and 0.18 fF per um, so an
unrepeated 420 um wire has an RC product of about 0.38 ns. Two or three
repeaters bring a crossing to about 0.2 ns (estimate), a fifth of the cycle. The
spare edge before the decision limit is kept for a second band stage in case
flat timing shows that one crossing does not fit.

The SRAM read is the tightest stage inside a slice. The fakeram clock-to-output
is 218 ps in the typical view, 240 ps with the 10% derate that a typical-only
view takes. With 30 ps of setup uncertainty this leaves about 0.74 ns for the
wire from the SRAM pins into the logic column, the bank mux and the window
forward.

Same-key loop and write window
------------------------------

A request that follows another of its key by two cycles reads the SRAM before
the older one has decided. It takes the older result at the start of check 1,
after the bank mux, adds it there, and compares the sum in check 2. The loop is
therefore forward mux, 32-bit add and limit compare in two cycles, and it must
close at the slow corner in all four slices. A follower one cycle behind would
need the older result in the cycle in which it is decided, so the arbiter
inserts one bubble and makes it a two-cycle follower.

A follower *k* cycles behind reads the SRAM at edge 5 + *k* of the older
request. The earliest write-back is at edge 9, so the SRAM copy is current only
for *k* of 5 or more. Spacings of 3 and 4, and any spacing whose write-back was
delayed, take the older result from the write window at their own edge 6. The
window holds each result until its write-back has landed in the SRAM. A
write-back waits for a cycle in which its bank is not read, and wins over reads
once the window is full.

The window depth is the parameter ``WRITE_WINDOW`` of ``risk_slice``, allowed
from 3 to 6. A request that may write reserves an entry at the grant (edge 4),
because a grant would otherwise see the occupancy four cycles late. The
reservation is released at check 2 when the request does not write. A writer
therefore holds its entry from edge 4 to at least edge 9, five cycles, and a
window of *W* entries passes at most *W* writers into one slice in any five
cycles.

* The workload sends 0.85 / 4 = 0.21 requests a cycle to a slice. A third of
  them write, or 0.07 writers a cycle, which hold 0.35 entries on average.
* A burst of writers into one slice passes at 0.6 a cycle with 3 entries, 0.8
  with 4, and one a cycle with 5. A sixth entry covers one delayed write-back.
* An entry holds a key and the records that its request writes (about 315
  bits), a key compare and its share of the forward mux. The estimate was about
  1,000 cells an entry before the first synthesis.

The first synthesis of the slice, before scan insertion and repair, was run at
three settings.

.. list-table::
   :header-rows: 1

   * - ``WRITE_WINDOW``
     - Slice cells at the first synthesis
   * - 3
     - 13,332
   * - 4
     - 15,297
   * - 6
     - 17,763

An entry costs 1,200 to 2,000 cells, more than estimated, and the allowed range
spans 4,400 cells, a quarter of a slice. ``WRITE_WINDOW`` is set to 6, the
setting nearest the requirements' estimate of 22,000 cells a slice, which also
gives the window its entry for a delayed write-back. The flow's synthesis at 6
gives 17,312 cells, of which 4,985 are registers (run ``risk_slice-place-2``).

Credits and status slots
------------------------

The dispatcher spends a leg credit at edge 1. The slice pops the request at the
grant (edge 4) and registers ``dsp_credit``, the band register carries it back,
and the top's counter has the credit again for the dispatch registered at edge
7. The round trip is six cycles, and 6 leg credits keep a slice granting on each
cycle even when all keys fall into it. The intake grants one request a cycle
over legs, fills and record accesses, so the 4 fill credits (two thirds of the
intake's rate) are not a bound on legs. The top keeps at most one record access
outstanding over all slices, and the slice's configuration intake holds one
request.

Status words have separate flow control. The dispatcher reserves a status
slot of the slice for each leg and fill that it sends, and stalls that link
when the slice has none free. A slot is released when the decision reaches the
merge at the west end (edge 11) without a status word, or when its word is
taken on ``rej_data``. The merge holds one compact entry (key, reason, tag,
quantity) per slot and builds the 64-bit word at the output. A slot is held
for 11 cycles even when no word follows (edge 1 to the dispatch registered at
edge 12), and one more when a word follows with ``rej_ready`` high. There are
12 slots a slice (``STATUS_SLOTS``), 48 in all, so that legs sent to one slice
on every cycle never wait for a slot.

A slice grants at most one request a cycle, and each of its two banks
serves one read or one write a cycle. Every leg, fill and record access
reads its bank once, and every leg, fill and record write writes it back
once more, in a cycle in which that bank is not read. Legs that all fall
into one bank are therefore granted at one in two cycles at best, and the
port must not take them faster than that. Four rules keep a leg that the
port has taken from waiting inside the block, which the header limit needs
(see Pipeline):

* The dispatcher keeps, for each slice, the cycles of work still owed to its
  grant and to each of its banks: a request owes the grant one cycle and its
  bank one, and a writer one more to its bank. A leg taken one edge after a
  counted leg of its key owes the grant a second cycle, because the slice
  grants a key at most every other cycle. A leg counts from the edge
  that takes it (not when ``HALT`` judged it halted), a fill or record access
  from its dispatch, and every count falls by one a cycle. The port takes a
  leg only while, with the leg taken at that edge counted, no slice owes its
  grant more than 2 cycles and no bank more than 5 before the next leg
  (``GRANT_ROOM`` 3 and ``BANK_ROOM`` 6 in ``mqr_dispatch``). The ready is
  registered, so the rule holds for any key of the next leg, and both
  outcomes of the leg at the port's edge are formed ahead of its key. Legs
  of one bank then enter at about the rate at which the slice takes them, a
  long burst to one slice at about 0.75 a cycle and to one bank at 0.5.
* The dispatcher also keeps, for each slice, a reserve of leg credits: the
  slice's leg credits less the legs that the port has taken for it and the
  dispatcher has not yet sent. A leg takes a credit from the reserve at the
  edge that takes it (not when ``HALT`` judged it halted) and gives it back
  if it leaves by the over-length path. The port takes a leg only while every
  slice keeps a credit in reserve for the next leg, after the leg taken at
  that edge. Every leg that the port takes therefore finds its credit at
  dispatch, also when the legs of one slice wait there for status slots
  while ``rej_ready`` is low. An assertion in the dispatcher checks that
  every leg finds its credit at dispatch, and another that the port takes a
  counted leg only with a credit in reserve.
* A fill or record access goes to its slice only while the slice owes its
  grant nothing and the request's bank at most one cycle. It then reaches
  the slice after the legs taken before it and takes no grant or bank cycle
  from them. A record access also waits at an edge at which the port takes
  a leg for its slice. A fill does not, because the port's inputs would
  then reach the fill ingress's clock gates, whose clock is early, so a leg
  taken at that edge follows the fill into the slice. A fill that has
  waited 16 cycles (``FILL_PATIENCE``), or a record access that has waited
  8 (``ACCESS_PATIENCE``), holds the port closed until its slice is calm,
  so a stream of legs cannot hold either for good. After the port closes,
  at most one more leg is taken, so a bank owes at most 7 cycles, and the
  owed work runs down to one cycle within six more. A fill therefore waits
  at most 23 cycles at dispatch and a record access 15.
* The 12 status slots cover the 11-cycle hold at one request a cycle.

With uniform keys the port rule seldom acts, because a slice gets 0.21 legs
a cycle at the required rate and a bank about 0.1. The workload run gives
the sustained rate with these rules (see the table of figures).

A record access takes 9 wait states with the block idle: two edges from its
address phase to the request (see Clocks and modes), two or three ``clk`` edges
through the request synchronizer, the dispatch, band and slice port
registers, the slice's pipeline and the way back to the bridge, and two or
three ``fab_clk`` edges through the acknowledge synchronizer. Under traffic
it waits at dispatch for its slice to run down, at most 15 ``clk`` cycles
(see the rules above), and then for its grant in the slice. The intake
grants in rotation, so at most one leg and one fill go ahead of it. A grant
also waits while the write window is full, but no request is granted then,
so nothing reads the banks and a held write-back lands in the next cycle,
and a record access of the last granted key waits one cycle for the
same-key spacing. That is at most three grants with two cycles of window
wait each and one cycle of spacing, 10 ``clk`` cycles. The 25 ``clk``
cycles are 6.5 ``fab_clk`` cycles, which add at most seven wait states, and
one more where the synchronizers' phases fall worst: 17 in all. The bench's
runs of seed 1 give at most 13, in ``same_key`` (*Bench, release 2.2
repairs, run 1*).

Assembly ring and open messages
-------------------------------

The two packer SRAMs form one ring of 512 rows, even rows in buffer A and odd
rows in buffer B. Each row holds one raw 128-bit leg. Ingress writes each leg
into the next row, so each SRAM takes at most half a write a cycle. The drain
reads only survivors, found from the survive bits, and each entry takes two
egress beats, so the drain reads at most one row every two cycles. Each SRAM
has a two-entry write queue. A drain read wins its SRAM's port, and ingress
stalls only when a write queue is full or no row is free.

* 512 rows hold two messages of the maximum 256 legs, so one can drain while
  the next is written.
* At 0.85 legs a cycle an SRAM takes 0.43 writes and, with a third surviving,
  0.14 reads a cycle, a little over half of its port.
* Messages drain in order, each as soon as all its legs are decided, while
  later messages are still being written. No decided message waits behind
  ingress.

At most 16 messages are open at once (*Interface of pahang-mqr*, section Egress
frames). Each open message holds a table entry with its sequence number, first
ring row, leg count, decided count and survivor count, about 45 bits, or about
700 flops for the table (estimate).

* At one leg a cycle a message whose legs all fail or drop is open for at most
  11 cycles after its last leg, so one-leg messages fill at most 12 entries
  while they wait for decisions. Sixteen entries therefore do not stall ingress
  for the decision pipeline. The limit stalls it only when frames wait for the
  MAC, which a full ring would do later in any case.
* In the workload a message takes at least 19 cycles to enter (16 legs at 0.85
  a cycle), and egress is about 80% loaded (0.65 of 0.81 beats a cycle, see
  Throughput). A short calculation of that queue gives at most about five open
  messages.
* Sixteen is well below 256, and the 8-bit sequence number cannot name two open
  messages.

Throughput
----------

The requirements ask for at least 0.85 legs a cycle with keys spread evenly and
a third of legs changed. The workload that measures it (the architecture plan,
section Budgets) uses messages of 16 to 64 legs, keys uniform over 2,048, a
third of legs changed (and accepted), and ``mac_ready`` high on 100 of every
123.75 cycles. The egress
link carries 128 bits at 966.8 MHz, or 123.75 Gb/s, of which 100GbE takes
*m* = 100 / 123.75 = 0.808 beats a cycle.

A message of *n* legs with a surviving share *s* = 1/3 needs 2 *s n* entry
beats. A frame adds 2 header beats and about 1.5 beat-times of MAC framing,
and a message without survivors sends no frame. The expected egress time of a
message is then *B(n)* = 2 *n* / 3 + 3.5 (1 - (2/3)\ :sup:`n`) beat-times,
and the MAC bounds the ingress rate at *m n* / *B(n)* legs a cycle.

.. list-table::
   :header-rows: 1

   * - Legs in a message
     - Beat-times a message
     - Rate bound (legs a cycle)
   * - 1
     - 1.83
     - 0.441
   * - 2
     - 3.28
     - 0.493
   * - 4
     - 5.48
     - 0.590
   * - 8
     - 8.70
     - 0.743
   * - 12
     - 11.47
     - 0.845
   * - 13
     - 12.15
     - 0.865
   * - 16
     - 14.16
     - 0.913

The bound crosses 0.85 between 12 and 13 legs (0.845 at 12), so for messages of
12 legs or fewer the MAC, not this block, bounds the rate. Messages of 4 legs
settle near 0.59 legs a cycle. The shortmsg run records its rate against this
bound.

For the workload, the mean of 1/*n* over 16 to 64 legs is 0.0291. At 0.85 legs
a cycle the entries need 0.567 beats a cycle, the headers 0.049 and the framing
0.037, in all 0.653 of the 0.808 available. The MAC alone would allow 1.05 legs
a cycle, so the workload measures this block and not the link.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 1.0343 ns (966.8 MHz, three times the MAC's 322.27 MHz reference)
     - 10 ns
   * - ``fab_clk``
     - ``fab_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - 10 ns

The modes are ``func`` and ``shift`` (``scan_en`` = 1, set by case analysis).
Setup is checked at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners, all with 5% on-chip variation, 30 ps of setup uncertainty and
8 ps of hold uncertainty. The SRAMs carry the 10% typical-view derate.

``clk`` and ``fab_clk`` form two asynchronous clock groups. Everything that
crosses between them passes a two-flop synchronizer (``mqr_sync``) or the AHB
handshake.

* The AHB request is held in ``fab_clk`` flops and the response in ``clk``
  flops. Each side samples the other's data only after the control bit has
  passed its synchronizer, and the data paths are bounded by a datapath-only
  maximum delay of one ``clk`` period, so the data settle before the control
  bit arrives.
* READY (main domain out of reset and all slices cleared) is synchronized into
  ``fab_clk``.
* ``rst_n`` and ``fab_rst_n`` each pass a reset synchronizer in their
  domain.
* From release 1.1, CONTROL.HALT is synchronized into ``clk`` (reset to 1 by
  the main reset), and that copy back into ``fab_clk`` for STATUS.HALTED.
* The AHB slave raises a record request, and clears HALT, no earlier than
  two ``fab_clk`` edges after sampling the bus inputs that ask for it, so
  that its own reset synchronizer shows a fall of ``fab_rst_n`` before those
  inputs were sampled. A write of 1 sets HALT at the edge that ends its data
  phase, because the reset sets HALT too, and cancels a clear still on its
  way.

The plan has no multicycle or false path inside one clock.

Each slice's clock passes a root clock gate (``mqr_icg``) in the band above its
clock pin. The top holds the enable on from the cycle in which it dispatches a
request to that slice until the request's credit is back, while the slice
asserts ``busy`` (pipeline, window, outputs or clear not empty), during reset,
and for 16 cycles after all of these end. The hold from dispatch is needed
because ``busy`` comes back through two registers and reaches the gate about
five cycles after a dispatch. ``scan_en`` drives the gate's SE pin, which opens
the gates in ``shift``.

Clock gating at the top
~~~~~~~~~~~~~~~~~~~~~~~

The top's registers are gated in two layers. Branch gates in the RTL stop a
whole unit while it holds no work, and leaf gates that synthesis infers stop
the wide registers that hold their value within a running unit. Every gate is
an ``ICGx1`` behind ``mqr_icg`` with SE on ``scan_en``, so ``shift`` opens all
of them. Synthesis ties the test enable of its own gates low, and the scan
step moves each to ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Branch gate
     - Registers behind it
     - Enable
   * - ``u_band.g_band_gate[s]``, one per slice
     - the slice's request and return registers in the band
     - the slice's root gate enable (dispatch to the slice, credits out,
       record access pending, ``busy``, reset, and 16 cycles after)
   * - ``u_dispatch.u_payload_gate``
     - dispatch payloads (beat, tag, fill and record access fields)
     - a leg, fill or record access admitted this cycle
   * - ``u_ring.u_queue_gate``
     - the two ring write queues and the read return
     - a ring write, a queued entry, or a read in flight
   * - ``u_packer.u_gate``
     - message table, survive bits, header and drain registers
     - a message event, a decision, a frame done, a header taken, a complete
       head, a drain under way, or a release in flight
   * - ``u_egress.u_gate``
     - entry buffer, beat sequence and the MAC output register
     - a header or a read, entries held, a frame in progress, or ``mac_valid``
   * - ``u_reject_merge.u_gate``
     - the four status FIFOs, the over-length FIFO and the status word
     - a decision or an over-length leg arriving, a FIFO not empty, or
       ``rej_valid``

Each enable is the unit's own input valids and state, evaluated in the cycle
that the edge closes, so a gate never delays a request: the edge that
captures a new request is the one its valid opens. Reset opens every gate.
The always-on part is the leg and fill skid buffers (the first stage that
sees a new request), the dispatcher's message, credit, slot and occupancy
counters, the band's enable logic with ``busy`` and the clear flags, the
reset synchronizers and handshake synchronizers, and the AHB slave and record
bridge on their own leaf gates. Assertions in the band check that a slice's
gate is open whenever a request or return valid of that slice is set or is
about to clear.

Scan
~~~~

In ``shift`` the chains of *Interface of pahang-mqr*, section Scan, run at
10 ns. A chain stays within one clock domain and one level, and does not end on
the first stage of a synchronizer. With 4,985 flops a slice and 5,327 at the
top, five chains a slice and five ``clk`` chains at the top keep a chain near
1,000 flops.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
   * - each slice
     - 5 on ``clk``
     - 997
   * - top
     - 5 on ``clk``
     - 1,042 to 1,045
   * - top
     - 1 on ``fab_clk``
     - 105

The slice chains are from *risk_slice, routed run 1* and the top's from
*mqr_top, placed run 1*. Each of the 26 chains has its own bit of ``scan_in``
and ``scan_out``.

Insertion delay and skew
------------------------

The slice is built with a clock tree of its own, whose insertion delay from the
``clk`` pin to its registers is called *L*\ :sub:`s`. The top's tree delivers each
slice's clock pin early by *L*\ :sub:`s`, so that the slice registers see the
same mean arrival *A* as the top's registers. The path from the top's root to a
slice clock pin (trunk, root gate and buffers) must therefore take
*A* - *L*\ :sub:`s`. *A* is set by whichever is longer, the tree to the top's
registers or the trunk to the farthest slice plus *L*\ :sub:`s`.

The top's clock tree step reads *L*\ :sub:`s` at each corner from the report
that the slice's routing step writes, so the figure is not typed in. The table
gives *L*\ :sub:`s` of the slice of *risk_slice, sign-off run 6* as each step
measures it.

.. list-table::
   :header-rows: 1

   * - Measured by
     - SS (ps)
     - FF (ps)
   * - the slice's routing step, read by the top's clock tree
     - 230.5
     - 130.2
   * - sign-off
     - 229.0
     - 130.0
   * - the sessions that write the slice's timing views, with no driver on the
       clock port
     - 218.3
     - 124.8

The skew limit of 100 ps holds across both levels and is checked flat. The budget
gives 40 ps to the slice's tree, 40 ps to the top's tree and 20 ps to the
error in matching *L*\ :sub:`s` at the four pins. The slice's tree measured
24.2 ps in the same run. After routing, the slice pins of *mqr_top, sign-off
run 3* land -0.1 to +8.3 ps from the top's mean at SS and +5.6 to +15.1 ps
at FF, within the matching allocation, and the flat skew across both levels
is 30.0 ps at SS and 39.1 ps at FF. The clock slew at
register pins is held to 60 ps at the typical corner.

Hold across the boundary is the top's to close. Each slice port is registered
on both sides, so a boundary path is a clock-to-output, a short wire and a
setup or hold check. Each port group of the slice has a maximum and a
minimum budget from flat timing of both levels, with margin (*Integration
notes of pahang-mqr*, section Slice port budgets), and the top adds hold delay
on its side where the flat analysis at the fast corner shows the real
arrivals to need it.

Resets
------

Both resets are sampled as data by a two-flop synchronizer in their domain, so
all other flops see a synchronous reset and assertion takes two edges. The
main reset reaches the slices through one register stage in the band.
*Interface of pahang-mqr*, section Resets, gives the effect of each.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it must cover
   * - ``rst_n``
     - 16 ``clk`` cycles
     - two synchronizer edges, one band stage, one edge through the opened
       root gate and one edge for a late first sample, five edges in all
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles
     - its synchronizer (8 ns) plus three ``clk`` cycles (3.1 ns) for the main
       side to see the request drop, 11.1 ns or three ``fab_clk`` cycles, and
       one more for a late first sample

The main domain needs five edges, and 16 leaves room for a second band stage.
The AHB side learns of a main reset through READY, which is low from within
three ``fab_clk`` cycles of assertion until the 256-cycle clear has finished, so
the length of ``rst_n`` does not limit it. The resets run tests each reset at
its minimum length, alone and together, in mid-traffic and in each cycle of a
handshake.

Floorplan
---------

Slice
~~~~~

The requirements fix the slice's starting utilization at 52%, counting standard
cells, taps and SRAMs over the core. SRAM sizes are those of the kit's LEF
(``$FLOW_HOME/platforms/asap7/lef/``). Before the first synthesis the
slice was sized from estimated cell areas. A scan flop is 1.35 x 0.27 um (0.36 um2), and
the common gates at x1 drive are 0.22 to 0.49 um wide (0.06 to 0.13 um2). With
about one cell in five a flop, the estimate took 0.15 um2 a cell.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Each (um2)
     - Area (um2)
   * - ``fakeram_256x128`` (16.72 x 84 um)
     - 4
     - 1,404.5
     - 5,617.9
   * - ``fakeram_256x64`` (16.72 x 42 um)
     - 2
     - 702.2
     - 1,404.5
   * - standard cells (estimate)
     - 22,000
     - 0.15
     - 3,300
   * - taps (estimate, four a row over 778 rows)
     - 3,100
     - 0.029
     - 91
   * - total
     -
     -
     - 10,413

The floorplan now takes the cell area from the synthesized netlist. The height
is set by the SRAM stack of one bank, 84 + 84 + 42 um plus two gaps between
stacked SRAMs. The gap is derived from the SRAM pin shapes and the M4 spacing
table, which gives 0.096 um on the SRAM pin grid, because the fakeram's lowest
signal pin lies 0.048 um above its VSS pin on the lower edge. With the SRAMs
abutted, two router markers remained at the lowest pins (*risk_slice, routed
run 1*, section Causes and fixes). The stack of 210.19 um needs 779 rows of
0.27 um, a core height of 210.33 um. The floorplan then sets the width so that
SRAMs, cells and taps fill 52% of the core.

.. list-table::
   :header-rows: 1

   * - Slice outline
     - Planned
     - *risk_slice, routed run 1*
   * - rows
     - 778
     - 779
   * - core (um)
     - 95.4 x 210.06
     - 94.770 x 210.33
   * - die (um)
     - same as the core
     - 94.770 x 214.65
   * - SRAM area over the core
     - 35%
     - 35%
   * - cells and taps over the core
     - 17%
     - 17%

* The core lies 2.16 um inside the die at the north and south edges, so that
  the supply straps and the vias to the outermost rails stay inside the die.
  Die and core have the same width.
* Bank 0's quote, position and param SRAMs are stacked along the west edge
  (MY, pins facing east), and bank 1's along the east edge (R0, pins facing
  west). The quote SRAMs are at the north and the param SRAMs at the south.
* The SRAMs touch the east and west core edges, so no thin rows are left beside
  them.
* The logic column between the SRAM columns is 94.77 - 2 x 16.72 - 2 x 2 (row
  halo) = 57.3 um wide. It holds the intake and arbiter at the north, the muxes
  level with the SRAM pairs and the check near the position pair. Its cell
  density is about 28%, which leaves room for the six SRAM buses (about 1,600
  wires).
* The 345 signal, clock and scan pins (236 in, 109 out) are on the north edge
  of the die, in the order of *Interface of pahang-mqr*, section Slice ports.
  They are on M5 at a pitch of three tracks (0.144 um) and skip the M5 supply
  straps, so the row runs from 19.92 to 74.57 um, centred over the logic
  column. All four slices are placed R0, so one order serves all four
  placements.
* During the slice's own routing the upper half of the north margin (1.08 um)
  is a routing blockage on M4 and M6, and on M5 beside the pin row, so that only
  the pins' own wires enter it. The blockage is taken out before the abstract
  is written, so the top reaches every pin from the north.

Top
~~~

The requirements ask for a top of about 1.6:1 with plain channels between
slices no wider than 12 um. The width follows from the slices and the height
from the ratio, and the band takes the height that is left. The plan's column
gives the derivation before the first slice layout, and the measured column the
floorplan of *mqr_top, placed run 1*.

.. list-table::
   :header-rows: 1

   * - Across, west to east
     - Planned width (um)
     - Placed run 1 (um)
   * - four slices
     - 381.6
     - 379.080
   * - three channels between slices
     - 30
     - 30.618
   * - channel to the east strip
     - 10
     - 10.206
   * - east strip (packer SRAMs, egress registers)
     - 50
     - 49.194
   * - core
     - 471.6
     - 469.098
   * - die (2.16 um margin each side)
     - 475.9
     - 473.418

The height follows from the 1.6:1 ratio and is rounded up to whole rows. The
die is 473.418 x 295.920 um and the core 469.098 x 291.600 um. The slices sit
on the south core edge in one row, all R0, and at 214.65 um tall they leave a
band of 76.95 um along the north. That is more than the 50 um that the buses
need, and the ratio, not the buses, sets it.

* The band carries the broadcast buses east (about 230 bits of leg, fill and
  record requests and 140 bits of ring writes) and the results back (about 70
  bits a slice toward the status merge, 20 toward the packer and 33 of record
  responses). The worst cut has fewer than 900 wires. M4 and M6 give 36
  horizontal tracks per um, and half of them for long buses gives 18 per um, so
  the buses need about 50 um. M7 over the slices runs north and south only, and
  the band has to carry them. The rest of the band holds the band registers
  over each slice's pin group, the root clock gates, the AHB slave and
  handshake, and the packer control.
* The channels are 10.206 um, the 10 um of the plan rounded up to the grid on
  which the slices' pins fall on the top's M5 tracks (0.432 um). That leaves
  1.8 um to the limit of 12 um. They are plain, with a placement blockage,
  because rows narrower than 14 um beside a macro get no taps. They carry only
  the top's power.
* The east strip holds the two packer SRAMs stacked at its west side, the upper
  one level with the top of the slices (MY, pins facing east), with the egress
  registers between them and the east edge.
* Each slice's root clock gate stands in the lowest band row right above the
  slice's clock pin.
* The top's own 19,531 cells (section Measured sizes) are sparse over the
  placeable area. With the slices and ring buffers counted as blocks, the
  placed core is 64.2% used.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Placement
   * - west
     - legs, fills, reject status
     - 262
     - M4 at 0.192 um or more, level with the band
   * - east
     - MAC egress
     - 132
     - M4, between the south core edge and the top of the slices
   * - north
     - AHB-Lite, clocks, resets, scan
     - 155
     - M5, with ``clk`` at the middle of the edge

The top has 549 signal pins in all, and its supply pins are on M9.

Layers
~~~~~~

* Slices route M1 to M6. M1 carries the cells' pins and rails, so the router's
  tracks start on M2. Their power straps are on M5 and M6 and their power pins
  on M6. The SRAMs take power on M4 and block M1 to M3.
* The top routes signals on M2 to M7 and carries power on M8 and M9, fed from a
  bump array on M9. The top's M8 straps lie over the slices' M6 straps. They are
  joined through M7 straps of 0.544 um that lie under the M9 straps, because a
  direct M6 to M8 connection would lay an M7 bar along every strap across the
  M7 signal tracks. The M9 straps are 1.6 um wide at a pitch of 10 um.

Power
-----

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of the supply on each rail, with 6 mW for each 256x128 SRAM and
4 mW for each 256x64 SRAM at full access rate. The drops of the two levels add,
so the limit is split into 2.4% for the top's grid and 0.6% for the slice's.

* A slice's SRAMs draw 4 x 6 + 2 x 4 = 32 mW over 94.8 x 214.7 um, or 1.6 W/mm2,
  and about 2 W/mm2 with the cells.
* The top carries this current laterally on M8 and M9 from the bumps. The
  estimate in the design review (DR-7) puts the top near 1.6% at best at this
  density, with bumps at a pitch of 50 um or less and a source point over each
  bump pad. The bump array is 19 x 6 at 25 um with VDD and VSS alternating, so
  each rail's bumps are 50 um apart.
* The slice is fed from above along its M6 straps, which the top's M8 straps
  cover and join through M7. Its drop is the vertical path down to the rails
  and a short lateral run. Sign-off measured 0.46% in *risk_slice, routed run
  1*, within the slice's 0.6%. The figure rests on the SRAM power estimates
  above.

The top's drop has not been measured: the sign-off command refuses the
locked macro power of ``fakeram_256x64`` at the top, where that SRAM lies only
inside the slices.

Idle power
~~~~~~~~~~

With clocks running and no traffic the standard-cell power must be at most 15%
of the workload's. The slices' root gates close 16 cycles after a slice goes
idle, which stops every slice register. During the workload a slice sees a
request about once in five cycles and its root gate stays open, and the
workload figure includes all clock trees. Both figures come from the routed
netlists of both levels with extracted parasitics at the typical corner, with
the activity of the bench's workload run and of the idle window at the end of
its idle run (``make own-idle-power``), and leave out the SRAMs.

Before the top was gated (*Own checks, run 1*, on *mqr_top, routed run 1*)
the idle figure was 9.50 mW against 50.41 mW, 18.9%. The top's 5,327
registers were clocked at idle. The first of these rows breaks it down:

.. list-table::
   :header-rows: 1

   * - Idle, mW
     - Clock tree and gates
     - Register clock pins
     - Logic
     - Leakage
     - Total
   * - ungated top
     - 3.10
     - 5.86
     - 0.48
     - 0.07
     - 9.50
   * - gated top
     - 0.56
     - 0.21
     - 0.82
     - 0.07
     - 1.66

The registers were the band's (1.59 mW), the packer's (1.17), the status
merge's (0.97), the ring queues' (0.65), egress (0.52), the dispatcher's (0.44)
and ingress (0.39). With the gates of section Clock gating at the top
(*mqr_top, routed run 2*) the idle figure is 1.66 mW against 47.52 mW, 3.5%.
What is left at idle is the free clock's tree up to the gates, the always-on
registers (dispatcher counters and ingress, 0.15 mW), and logic and port
buffers that the idle run's inputs still move.

SLVT
~~~~

SLVT cells are at most 35% of the cells of each level. The kit's typical
Liberty gives a ``NAND2x1`` about 91 pW of leakage in RVT, 0.85 nW in LVT and
8.5 nW in SLVT (mean over input states). Synthesis starts from RVT, and LVT and
then SLVT are used only on paths whose slack at the slow corner needs them.
The share is counted on each level's final netlist. The placed top of
*mqr_top, placed run 1* has 2.9% SLVT.

Budgets
-------

Top ports
~~~~~~~~~

Each budget is the delay outside the block, counted from the mean clock
arrival. The column on the right is what is left inside after 30 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, in and out
     - Inside
   * - ``leg_*``, ``fill_*``
     - ``clk``
     - 520 ps
     - 484 ps
   * - ``rej_*``
     - ``clk``
     - 470 ps
     - 534 ps
   * - ``mac_*``
     - ``clk``
     - 415 ps
     - 589 ps
   * - AHB-Lite (``H*``)
     - ``fab_clk``
     - 2.0 ns
     - 1.97 ns
   * - all ports in ``shift``
     - both, 10 ns
     - 3.0 ns
     - 6.97 ns

Each top port is registered next to its pins, and most of the inside budget is
left unused.

Slice ports
~~~~~~~~~~~

The first budget gives 55% of the period to the path outside the slice and 45%
to the path inside, in both directions. In the slice's constraints this is an
input and output delay of 0.569 ns, which leaves 0.465 ns inside, or 0.435 ns
after uncertainty, for a wire between a pin and a flop. The budget was
revised once from flat timing: each port group now has its own maximum and
minimum delay, taken from what the top's side takes at the worst of the four
copies, with margin (*Integration notes of pahang-mqr*, section Slice port
budgets).

Protocol models
---------------

Two Murphi models check the protocols before and beside the RTL (``make
model``, outside CI, each under a minute). Both pass, and ``make
model-faults`` shows each planted fault found.

* The message model (287,442 states) takes two AHB accesses, two legs and a
  fill to one record through the slice's arbiter, and the four-phase
  handshake across one reset of each domain, with any delay on every crossing
  signal. An unexpected acknowledge or response is an error. It leaves out
  decode errors, status words, credits and what legs and fills do to the
  data.
* The pipeline model (160,349 states at a window of 4) steps edges 4 to 8 of
  the slice cycle by cycle with three keys over both banks, the reservations,
  per-bank write-back, forwarding from two ahead and from the window, and the
  same-key bubble. Each stored copy records how many writes of its key it is
  behind. It leaves out the output stage, credits, the clear and resets.

Writing the models settled these rules, which the RTL follows:

* While ``rst_n`` is low the bridge answers with ``cfg_error`` set, so an
  acknowledge still crossing ends with ERROR, and one that the AHB side had
  already taken ends OKAY with its own data.
* ``fab_rst_n`` resets neither the READY synchronizer nor the request
  payload. The AHB side raises ``cfg_req`` only while its synchronized
  acknowledge is low, and ignores an acknowledge when it has no request.
* The window forwards the youngest held entry of the key at any age. An entry
  leaves at the edge at which its write lands, and a forward at that edge
  still sees it. Each bank writes back its own oldest entry, and both banks
  may land in one cycle.
* Write-back wins at the arbiter: with the window full, no request that may
  write is granted, so no read is cancelled or replayed.

Each counterexample of a planted fault is a case of the testbench:

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Testbench case
   * - window overflow without reservations (DR-3)
     - ``same_key``: bursts of writers to one bank of one slice with
       followers at spacings 1 to 6
   * - no same-key bubble
     - ``same_key``: legs and fills of one key one cycle apart
   * - stale acknowledge after a fab reset (DR-5)
     - ``resets``: ``fab_rst_n`` in each cycle of a write and of a read, then
       an access to another record in the first cycle after
   * - response cleared by the main reset
     - ``resets``: ``rst_n`` in each cycle of a read of a non-zero field
   * - READY synchronizer reset by ``fab_rst_n``
     - ``resets``: STATUS and a record read right after ``fab_rst_n``
   * - request payload reset by ``fab_rst_n``
     - ``resets``: ``fab_rst_n`` during a write, other records read back
   * - second error acknowledge after ``rst_n``
     - ``resets``: the first access after READY rises is OKAY with its data
   * - leaked reservation
     - ``same_key`` and ``workload``: dropped and rejected legs among writers

Measured sizes
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
     - Run
   * - slice cells
     - 22,000
     - 17,312 (4,985 registers)
     - ``risk_slice-place-2``, synthesis
   * - top cells
     - 14,000
     - 19,531 (5,327 registers); 15,717 with the clock gates
     - *mqr_top, placed run 1* and *mqr_top, sign-off run 5*, synthesis
   * - ``WRITE_WINDOW``
     - 4 (3 to 6)
     - 6
     - first synthesis at 3, 4 and 6
   * - ``STATUS_SLOTS``
     - 4
     - 12
     - latency and workload runs
   * - slice core
     - 95.4 x 210.1 um
     - 94.770 x 210.33 um
     - *risk_slice, routed run 1*
   * - slice die
     - 95.4 x 210.1 um
     - 94.770 x 214.65 um
     - *risk_slice, routed run 1*
   * - top core
     - 471.6 x 293.1 um
     - 469.098 x 291.600 um
     - *mqr_top, placed run 1*
   * - top die
     - 475.9 x 297.4 um
     - 473.418 x 295.920 um
     - *mqr_top, placed run 1*
   * - slice insertion delay *L*\ :sub:`s`, SS and FF
     - none
     - 229.0 and 130.0 ps (sign-off)
     - *risk_slice, sign-off run 6*

The design has 4 x 17,296 + 15,717 = 84,901 cells at synthesis (84,863 in
sign-off's own count of all levels, which counts logic cells) and
4 x 20,412 + 23,342 = 104,990 as placed (*risk_slice, sign-off run 6* and
*mqr_top, sign-off run 5*),
against the requirements' estimate of about 102,000. The slices come in below
their estimate even at the largest write window, and no logic was added to
reach it.

Before the clock gates the top came in above its estimate, at 19,531 cells. A
synthesis of the top by module showed where the cells went.

.. list-table::
   :header-rows: 1

   * - Part of the top
     - Cells (about)
   * - packer, of which survive-bit updates about 2,000
     - 7,000
   * - band
     - 2,800
   * - status FIFOs, four of 800
     - 3,200
   * - ring write queues, two of 1,000
     - 2,000
   * - leg skid buffer
     - 900

Two effects of the library accounted for a large share of the top's cells.
ASAP7's scan-ready flop has only an inverted output, so every register also
needs an inverter (about 5,300 cells). Registers that hold their value needed a
feedback mux (about 3,400 cells). With the leaf gates of section Clock gating
at the top these muxes are gone, and the top has 15,717 cells at synthesis
(*mqr_top, sign-off run 5*).

Routed slice
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure of *risk_slice, sign-off run 6*
     - Value
     - Limit or allocation
   * - setup slack, SS
     - +70.9 ps
     - 0
   * - hold slack, FF
     - +11.5 ps
     - 0
   * - clock skew
     - 25.3 ps
     - 40 ps
   * - static IR drop
     - 0.41%
     - 0.6%
   * - router markers
     - 0
     - 0

The routed top of *mqr_top, sign-off run 5* has SIGNOFF PASS, a setup slack
of +29.8 ps at SS and a hold slack of +8.8 ps at FF in sign-off, a static
drop of 1.17% against its 2.4%, and a skew of 33.2 ps at SS and 36.5 ps at
FF across both levels in flat timing (*Own checks, run 4*). Its registers
that drive slice inputs stand over their pins, so that the top keeps its side
of the slice's port budgets (*Integration notes of pahang-mqr*, section Slice
port budgets).

RTL freeze
----------

The RTL is frozen at commit fa2bbe0, after the testbench passed every run and
the slice passed its whole sign-off but for the mutant bar. Later RTL changes
need a reason from a report, a review or a failing test, recorded with the
change.

Release 1.1: trading halt
-------------------------

The card's risk controls need a kill switch that stops quoting within a few
cycles of one AHB write, and chip integration already holds the layout of
release 1.0. The halt is therefore a functional ECO on the routed top.
Release 1.0's RTL, constraints and flow stay as they are and still rebuild
its databases. *Interface of pahang-mqr*, section Trading halt, gives the
function.

Design:

* AHB slave: CONTROL at 0x10004 with ``HALT`` in a ``fab_clk`` flop, set by
  the fab reset and by a write of 1 at the edge that ends its data phase. A
  write of 0 clears it two edges later (see Clocks and modes). A read right
  after the write is forwarded the written value. STATUS bit 1
  reads the main copy through a second synchronizer, not reset by
  ``fab_rst_n`` for the same reason as READY's.
* Main copy: a two-flop ``mqr_sync`` on the free-running ``clk``, reset to
  1. Power-up is halted, and a fab reset alone starts a halt and never ends
  one, so a lost control plane stops quoting.
* Leg port: the ingress register and its skid entry gain one bit, the main
  copy as the port takes the leg, so a leg that waits in the skid entry is
  still judged by the cycle that accepted it.
* Dispatcher: a halted leg takes the over-length decision, so it goes to no
  slice and is admitted on the over-length FIFO's room alone, with no slice
  credit or status slot. A leg that opens a message still opens it
  (sequence number, table entry) like any other, and still waits for its
  table entry, because a message without survivors can free its entry while
  an older frame is still leaving. A flop (``message_halted``) keeps the
  rest of a message halted after its first halted leg. Without it, a halt
  cleared within a message would let later legs through whose ring rows
  follow the last leg sent, and the egress, which takes a leg's index from
  its row, would give them wrong indices.
* Packer: a message opened by a halted leg starts with no expected
  decisions. The rule for messages without survivors then releases it once
  its last leg is seen. The head entry's last flag is also cleared when its
  drain finishes. Release 1.0 missed this: with a frame held at the MAC and
  15 messages without survivors drained behind it, the drain came round to
  the held frame's entry and sent the frame again. Halted messages make that
  case easy to reach, and release 1.1 fixes it with the same change.
* Reject merge: the over-length FIFO carries a halted bit, and the status
  word builder gives type 3 for it.
* The slices are untouched.

The bound follows from the synchronizer. The main copy is read by the leg
decision in the cycle that accepts a leg, so a leg accepted at ``clk`` edge
n is judged by the second stage's value after edge n-1. Counting the edges
after the ``fab_clk`` edge E that writes ``HALT`` (the edge that ends the
data phase of a write of 1, two edges later for a write of 0), the first
stage may miss
edge 1 (setup or metastability) but takes the new value at edge 2 at the
latest, the second stage at edge 3, and a leg accepted at edge 4 or later
is judged by it. The specification states three edges.

The rate follows from the over-length FIFO. Its room counts the word in the
dispatcher's event register, which lands in the FIFO one edge after the leg
is accepted, and a word leaves for the status register one edge after it
lands. With two entries, back-to-back halted legs are accepted at two in
every three cycles while ``rej_ready`` is high. Halting is not a trading
path, and the specification states that rate instead of deepening the FIFO.
A halted leg that waits in the same cycle as a fill to its key's slice still
takes part in the slot-sharing rule, so the fill can wait for a second free
slot while the leg waits, as beside an over-length leg in release 1.0. It
delays the fill and changes no outcome.

Implementation:

* The RTL and bench changes are patches in ``eco/``, which make applies to
  a copy of ``rtl/`` and ``tb/`` under ``build/eco``. The patched RTL is
  synthesized with release 1.0's script and the slice's views, and that
  netlist is the reference for equivalence.
* A patch generator compares the two syntheses register by register, by
  random simulation with named leaves, and copies the new logic of every
  register, clock-gate enable and slice input whose function changed into
  release 1.0's routed database, reusing every existing net whose function
  is unchanged.
* The ECO script locks every start cell where it is, places the new cells in
  free rows beside the logic they join, hangs each new flop on the nearest
  existing leaf net of its free-running clock, stitches it into a chain of
  its own domain (the AHB side into the ``fab_clk`` chain), routes
  incrementally and repairs setup and hold only on the nets that it touched.
* The ECO's sign-off has a configuration of its own with the same locked
  limits, a ``[frozen]`` table against release 1.0's top, the two new
  crossings, and goals on the size of the change and on the halt bound.

Size of the change. The RTL change adds 12 registers (HALT and its write
flag, two two-flop synchronizers, the halt bit of the ingress register and
its skid entry, ``message_halted``, the over-length FIFO's two halted bits
and the dispatcher's word flag), but it also changes ``leg_accept``, which
selects the ingress register's 128 multiplexers and feeds 26 clock-gate
enables. The patch generator keeps a gate wherever moving at most three
of its pins gives the new function, so those multiplexers stay and only
their select moves. Its patch copies 320 cells, moves 316 pins and sweeps
259 cells. A trial layout run in a scratch folder, before the release build,
gave 652 cells added (the copies, the new flops, and hold and repair
buffers), 85 resized, one moved and 1,886 nets rerouted, and the goals of
the ECO's sign-off are set above those figures with room for the repair
rounds: 800 cells added, 120 resized, 5 moved and 2,300 nets rerouted. The
halt bound is a goal of three edges, the specification's.

Release 2.0: spare cells
------------------------

Release 1.1 carries the trading halt as an ECO on release 1.0's layout, and
neither level had a spare cell, so any later change would have needed a new
base. Release 2.0 is that base. Its RTL is release 1.1's, with the halt
folded into ``rtl/`` and the bench and model changes folded into ``tb/`` and
``model/``, and both levels are rebuilt from RTL by the released scripts
with islands of spare cells. The function does not change, and the ports,
pins, pin order, outlines, port budgets and slice budgets stay release
1.1's.

Island contents. Each island holds 16 RVT cells, which cover the usual
shapes of a late logic fix:

.. list-table::
   :header-rows: 1

   * - Cells
     - Slice
     - Top
   * - INVx2, BUFx2, NAND2x1, NOR2x1
     - 2 each
     - 2 each
   * - AOI22x1, OAI22x1, AO22x1, XOR2x1
     - 1 each
     - 1 each
   * - SDFHx1 (the design's scan flop)
     - 3
     - 2
   * - ICGx1 (the design's clock gate)
     - none
     - 1
   * - TIELOx1
     - 1
     - 1

The slice has no clock gates, and a spare gate there could only be used
with its scan enable on ``scan_en``, which the slice's shift-mode timing
cannot pass, so the slice takes a third flop instead. The TIELO ties every
spare input of its island, clock and scan pins included, and spare outputs
stay unconnected. An island is 8.7 um of row in the slice (2.35 um2) and
8.3 um at the top (2.25 um2), laid out as two rows of about 4.4 um.

Count. Every register of a level must lie within 30 um (Manhattan) of an
island, and the islands must hold at least 2% of the level's standard-cell
area. At release 1.1 the slice's cells cover 3,531 um2 and the top's
3,691 um2, so the area floor is 30 islands in the slice and 33 at the top.
The distance rule sets more at the top, where the registers spread along
the 470 um logic band and down the east strip.

* Slice: four columns at x = 24, 38, 52 and 66 um, eight rows from
  y = 36 um every 24 um up to the pins, 32 islands (2.1% of the cell area).
  Within the grid no point is more than 7 + 12 = 19 um from an island. The
  outer columns sit beside the banks' check pipeline.
* Top: three staggered rows over the logic band north of the slices
  (y = 226, 254 and 283 um, 32 um pitch, 44 islands), two staggered columns
  over the east strip beside the ring buffers (x = 448 and 464 um, 9
  islands), and one island each at the AHB slave, the dispatcher, the
  packer and the reject merge, 57 islands (3.4% of the cell area). None
  lies in a channel between slices or in a macro halo.

On release 1.1's placement the farthest register is 18.8 um from an island
in the slice and 22.8 um at the top, which leaves room for the registers
that placement moves.

Flow:

* The islands are made after global placement, named
  ``spare_<island>_<cell>``, legalized with the design by the first detailed
  placement and then fixed. Combinational spares, ties and tie nets are
  dont_touch. Spare flops and gates are not, because the tree builder stops
  on a dont_touch register, but with clock pins tied they are the sink of
  no tree.
* Placement writes the inventory (``spares.tsv`` beside the databases), and
  every later stage stops if a spare was resized, moved, removed, untied
  or loaded. Placement also stops if a register lies beyond 30 um.
* Stitching, the chain checks, the layout check, the shift simulation and
  the tree's SRAM feed leave ``spare_*`` out. The constraint gap check
  passes by pins that a tie cell holds constant, as sign-off does.
* Spare flops are on no chain, so the chain lengths and the shift run do not
  change. A flop that an ECO uses joins the chain of its domain then.
* A check on each level's final DEF holds the inventory: every island
  complete, every input tied, every output unloaded, every spare fixed in
  place, and the distance rule.

Open points
-----------

* Slice mutant 23, which lets a request in a cycle early while a fill sits
  in check 1 and the window is full, survives the bench. The window cannot
  overflow under it (*Write-window proof, run 1*), so it only moves the
  cycle of a grant, which the bench does not time.
* SRAM timing and power rest on the kit's typical-only SRAM model, and
  figures that include the SRAMs are estimates.
