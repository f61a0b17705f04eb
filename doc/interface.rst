Interface of pahang-mqr
=======================

pahang-mqr takes quote tables from the host one leg per beat, checks every
changed leg against the limits of its instrument, and sends the surviving legs
to the MAC as the entries of one message. This note gives what is seen at the
ports and registers of ``mqr_top`` and of the hardened partition
``risk_slice``, as of release 2.1. A testbench written from it alone must be
able to predict every output word.

All data ports use valid/ready handshakes. A transfer happens on a rising
``clk`` edge at which both are high. Once raised, ``valid`` and the data stay
unchanged until the transfer. Every number below is unsigned unless it is
called signed. Bit 0 is the least significant.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 966.8 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - AHB clock (HCLK), 250 MHz, asynchronous to ``clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - AHB reset (HRESETn), active low
   * - ``leg_valid``, ``leg_ready``, ``leg_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - host legs
   * - ``fill_valid``, ``fill_ready``, ``fill_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - fills from the execution-report parser
   * - ``rej_valid``, ``rej_ready``, ``rej_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - status words to the host
   * - ``mac_valid``, ``mac_ready``, ``mac_data``, ``mac_sop``, ``mac_eop``
     - out, in, out, out, out
     - 1, 1, 128, 1, 1
     - ``clk``
     - frames to the MAC
   * - ``HSEL``, ``HADDR``, ``HTRANS``, ``HWRITE``, ``HSIZE``, ``HBURST``, ``HPROT``, ``HWDATA``, ``HREADY``
     - in
     - 1, 17, 2, 1, 3, 3, 4, 32, 1
     - ``fab_clk``
     - AHB-Lite slave inputs
   * - ``HREADYOUT``, ``HRDATA``, ``HRESP``
     - out
     - 1, 32, 1
     - ``fab_clk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 26, 26
     -
     - scan chains (see Scan)

Leg beat
--------

.. list-table::
   :header-rows: 1

   * - Bits of ``leg_data``
     - Field
   * - 127:96
     - bid price
   * - 95:64
     - ask price
   * - 63:40
     - bid size
   * - 39:16
     - ask size
   * - 15
     - first leg of a message
   * - 14
     - last leg of a message
   * - 13:11
     - reserved, ignored
   * - 10:0
     - instrument key

The key selects the slice (``key[1:0]``), the bank (``key[2]``) and the row
(``key[10:3]``).

A message is the run of legs from a leg with the first flag up to and including
the next leg with the last flag. A leg with both flags is a message of one leg.
A leg with the first flag while a message is open closes the open message
before itself, as if the previous leg had carried the last flag. A leg without
the first flag while no message is open opens one. A message holds 1 to 256
legs. Legs past the 256th of a message are not checked, get an over-length
status word each and are never sent. Legs accepted while trading is halted
are not checked either (see Trading halt).

Every message gets an 8-bit sequence number, counted from 0 after ``rst_n`` and
incremented for each message opened. The leg index is the leg's place in its
message, from 0.

Fill word
---------

.. list-table::
   :header-rows: 1

   * - Bits of ``fill_data``
     - Field
   * - 63:40
     - fill quantity
   * - 39:12
     - reserved, ignored
   * - 11
     - side: 0 bid (bought), 1 ask (sold)
   * - 10:0
     - instrument key

Records
-------

Each instrument has three records, all zero after the main reset.

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
   * - quote
     - bid price 32, ask price 32, bid size 24, ask size 24, valid 1 (the last leg sent)
   * - position
     - net position 32 (signed), working bid 24, working ask 24, long limit 24, short limit 24
   * - param
     - clip size 16, collar width 16, reference price 32

Leg processing
--------------

A leg is unchanged when the quote record is valid, both prices equal the
record's prices, both sizes equal the record's sizes, and both sizes also equal
the working quantities. An unchanged leg is dropped, with no status word and no
record change. Comparing sizes with both the last-sent sizes and the working
quantities means that a partly filled quote is sent again when the host repeats
its original sizes, and a cancel (size 0) after a full fill is still sent.

A changed leg is checked. Each check is skipped for a side whose size in the
leg is 0. The first failing check, in the order of the table, gives the reject
reason.

.. list-table::
   :header-rows: 1

   * - Reason
     - Check that fails
   * - 1
     - bid collar: \|bid price - reference price\| > collar width
   * - 2
     - ask collar: \|ask price - reference price\| > collar width
   * - 3
     - bid clip: bid size > clip size
   * - 4
     - ask clip: ask size > clip size
   * - 5
     - long limit: net position + bid size > long limit
   * - 6
     - short limit: ask size - net position > short limit
   * - 7
     - over-length (legs past the 256th, decided at the top)

The position checks are computed without overflow on the signed net position.
A rejected leg changes no record and gets a status word. An accepted leg writes
its prices, its sizes and valid = 1 to the quote record, and its sizes to the
working bid and working ask. It survives and is sent.

Fill processing
---------------

A bid fill adds its quantity to the net position, and an ask fill subtracts it.
The net position wraps modulo 2^32. The working quantity of the fill's side is
lowered by the quantity. When the quantity exceeds the working quantity, the
working quantity becomes 0 and an overfill status word carries the excess.

Ordering
--------

Requests to one instrument (legs, fills and AHB record accesses) take effect
one at a time, in the order of the slice's grant (see Slice ports), and each
sees every earlier one.

* Legs of one key: in ingress order, at any spacing. A leg one cycle behind
  another of its key costs one cycle of the slice's pipeline, and every later
  spacing none. In a chain of legs of one key one cycle apart, each leg adds
  one more cycle. The result is the same as if each leg had been processed
  alone.
* Legs of different keys in one slice: each leg, fill and record write holds
  a write-window entry from its grant until its write-back lands, five cycles
  or more (a write-back waits for a cycle in which its bank is not read), and
  no request is granted while all ``WRITE_WINDOW`` entries are held. Legs of
  different keys therefore cost nothing at 5 or 6 entries while write-backs
  find their bank free, and a burst passes at 0.6 a cycle at 3 entries and
  0.8 at 4. Each leg or fill also holds one of the slice's 12 status slots
  from its dispatch until its decision reaches the top without a status word
  (ten edges) or its status word is taken.
* Legs and fills of one key: each link is in order. Between the two links the
  order is free, and each outcome equals processing them one at a time in
  some order.
* AHB access and a leg or fill of one key: the order is free. The access is
  atomic, so a limit write never undoes a position update.
* A record write-back and a read on one SRAM port, and the drain and ingress
  on one assembly buffer: invisible at the ports.

Status words
------------

.. list-table::
   :header-rows: 1

   * - Bits of ``rej_data``
     - Field
   * - 63:62
     - type: 0 leg reject, 1 fill overfill, 2 over-length leg, 3 halted leg
   * - 61:59
     - reason (types 0 and 2), else 0
   * - 58
     - side (type 1), else 0
   * - 57:47
     - instrument key
   * - 46:39
     - message sequence number (types 0, 2 and 3), else 0
   * - 38:31
     - leg index, its low 8 bits (types 0, 2 and 3), else 0
   * - 30:24
     - 0
   * - 23:0
     - excess quantity (type 1), else 0

Status words of one slice leave in the order of its decisions. Between slices,
and against over-length and halted words, the order is free. Over-length and
halted words leave in the order in which their legs were accepted. No word is lost while
``rej_ready`` is held low: the leg and fill links stall instead.

Egress frames
-------------

A message with at least one survivor is sent as one frame: a header of two
beats, then two beats for each survivor, in ingress order. ``mac_sop`` marks
the first header beat and ``mac_eop`` the last beat of the frame. A message
without survivors sends nothing. Frames leave in message order. ``mac_sop`` and
``mac_eop`` are 0 while ``mac_valid`` is 0. Other data outputs are undefined
while their valid is 0.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits of ``mac_data``
     - Field
   * - header 0
     - 127:112
     - message length in bytes, 32 x (survivors + 1)
   * - header 0
     - 111:96
     - group count, the number of survivors
   * - header 0
     - 95:88
     - message sequence number
   * - header 0
     - 87:72
     - legs of the message sent to slices, up to 256 (over-length and halted
       legs are not counted)
   * - header 0
     - 71:0
     - 0
   * - header 1
     - 127:0
     - 0
   * - entry 0
     - 127:112
     - instrument key (zero-extended)
   * - entry 0
     - 111:96
     - leg index
   * - entry 0
     - 95:64
     - bid price
   * - entry 0
     - 63:32
     - ask price
   * - entry 0
     - 31:0
     - bid size (zero-extended)
   * - entry 1
     - 127:96
     - ask size (zero-extended)
   * - entry 1
     - 95:0
     - 0

At most 16 messages are open at once. A message is open from its first leg
until its frame has left or, when nothing survives, until it reaches the head
of the drain once its last leg is accepted and every leg sent to a slice is
decided. A message whose legs were all halted or over-length is such a message
without survivors. The drain reads the survivors of one message at a time
into the egress buffer, in message order, and its head moves on to the next
message once the last survivor is read. A message without survivors can
therefore close while an earlier frame is still held by ``mac_ready``. While
16 are open, ``leg_ready`` is low, also for a leg that would continue the
open message, because a registered ready cannot see the next leg's flags.

The 16 open messages take the 16 entries of a message table in sequence
order. The first leg of a message whose entry is still held, by the message
16 sequence numbers earlier, is taken at the port and then waits inside the
block until that entry is free. While it waits, ``leg_ready`` falls once the
ingress register and its skid entry are full.

``leg_ready`` is also low while a slice may be behind. For every slice the
block counts the cycles of work that the requests sent to it still owe its
grant and each of its two SRAM banks, less one a cycle (*Plan of
pahang-mqr*, section Credits and status slots). A leg taken one cycle after
a leg of its key counts two grant cycles. The port takes a leg only
while that work, with the leg taken in the same cycle and a next leg of any
key, stays within 2 cycles of the grant and 5 cycles of each bank, and while
every slice has a leg credit left for a next leg after the legs taken for it
and not yet sent. A slice that falls behind, or whose legs wait inside the
block, therefore holds legs at the port, before their latency counts. A long burst of legs to one slice is taken at about 0.75 legs a
cycle, and one to a single bank of one slice at 0.5, the rate at which the
slice can read and write them back.

A fill or record access is sent to its slice only while the slice owes no
grant cycle and the request's bank at most one cycle, so that it does not
take a grant or a bank cycle from legs taken earlier. A record access also
waits in a cycle in which the port takes a leg for its slice. A fill that has waited 16 cycles,
or a record access that has waited 8, holds ``leg_ready`` low until its
slice has run down.

Fills and record accesses go on while ``mac_ready`` is low, and only legs
wait for the MAC.

Latency and throughput
----------------------

Counted in ``clk`` edges from the edge that accepts the leg, with no
contention, its decision reaches the packer at edge 11. The limit is 12.

The first header beat of a message is valid at edge 13 after the edge that
accepts its last leg, with egress idle (``mac_ready`` and ``rej_ready`` high,
no earlier frame left to send), also when its legs contend for one slice
with each other, with fills and with record accesses. The limit is 15. Legs
of one key one cycle apart, closer than the same-key spacing of two cycles,
cost a cycle each (see Ordering). For a message closed by the next
message's first leg, the latency counts from that leg's acceptance.

With ``rej_ready`` and ``mac_ready`` high, a leg taken by the port waits
inside the block only for a status slot, a ring row or its message's table
entry. Slots free as decisions and status words leave, one word a cycle.
Rows and entries free as frames leave, so behind a long frame a leg can wait
for up to that frame's length (514 beats at 256 survivors). Without those
waits a leg is decided by edge 11, plus one edge for each cycle in which its
slice grants another request ahead of it, holds a full write window or
spaces a leg of its key. A fill waits at dispatch for at most 23 cycles
(*Plan of pahang-mqr*, section Credits and status slots), and a record
access takes at most 17 wait states (see AHB-Lite slave).

The sustained rate is at least 0.85 legs a cycle on the workload of the plan
(messages of 16 to 64 legs, keys uniform, a third of legs changed,
``mac_ready`` high on 100 of every 123.75 cycles).

Trading halt
------------

Bit 0 of CONTROL, ``HALT``, stops quoting (see AHB-Lite slave). The main
domain keeps its own copy of ``HALT``, taken through a two-flop synchronizer
on ``clk``, and every leg is judged by that copy in the cycle that accepts it.
A leg accepted while the copy is 1 is halted, whether it opens a message or
continues one. A halted leg:

* goes to no slice and changes no record,
* gets a status word of type 3 with its key, sequence number and leg index,
  reason 0, also when it lies past the 256th leg of its message,
* takes its place in the message's leg index, and when it opens a message it
  takes the next sequence number, like any other leg.

Fills and AHB record accesses go on as usual during a halt.

A message whose legs are all halted has no survivors and sends nothing. A
message that is open when the halt takes effect keeps the legs accepted before
it. These are checked, written and sent as usual, and the message's frame
carries only their survivors, with a header that counts only the legs sent to
slices. A message stays halted from its first halted leg to its end: its
later legs are halted too, even when the halt is cleared before they arrive,
so that a frame never leaves out a leg from its middle. The next message is
judged as usual.

Let E be the ``fab_clk`` edge that ends the data phase of a write to
CONTROL. ``HALT`` takes a write of 1 at E, and a write of 0 at the second
``fab_clk`` edge after E (see AHB-Lite slave). A leg accepted at the fourth
rising ``clk`` edge after the edge at which ``HALT`` takes the value, or
later, is judged by the written value (a leg of a message that is already
halted stays halted). A leg accepted at one of the first three edges may be
judged by either value. Within one change the judgement switches once, so
when one leg is judged by the new value every later leg is too. A write of
1 therefore halts every leg accepted from the fourth ``clk`` edge after E.
The halt that a ``fab_rst_n`` reset starts is counted the same way from the
edge at which ``HALT`` becomes 1 (see Resets).

Halted legs use the over-length words' path. They need no slice credit and no
status slot, only room in that path's two-entry FIFO, whose count includes a
word one edge after its leg is accepted. With ``rej_ready`` high, halted legs
are therefore accepted at two in every three cycles at most, and the limit of
16 open messages holds for messages of halted legs as well.

AHB-Lite slave
--------------

Only 32-bit accesses (``HSIZE`` = 2) to word-aligned addresses are served.
``HBURST`` and ``HPROT`` are not used. IDLE and BUSY transfers get a zero-wait
OKAY. An access with ``HADDR[16]`` = 0 reaches the record of instrument
``HADDR[15:5]``, field ``HADDR[4:2]``:

.. list-table::
   :header-rows: 1

   * - Field
     - Offset
     - Access
     - Content
   * - 0
     - 0x00
     - RW
     - long limit, bits 23:0
   * - 1
     - 0x04
     - RW
     - short limit, bits 23:0
   * - 2
     - 0x08
     - RW
     - clip size, bits 15:0
   * - 3
     - 0x0C
     - RW
     - collar width, bits 15:0
   * - 4
     - 0x10
     - RW
     - reference price, bits 31:0
   * - 5
     - 0x14
     - RW
     - net position, signed, bits 31:0
   * - 6
     - 0x18
     - RO
     - working bid, bits 23:0
   * - 7
     - 0x1C
     - RO
     - working ask, bits 23:0

Unused read bits are 0, and unused write bits are ignored.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Access
     - Content
   * - STATUS
     - 0x10000
     - RO
     - bit 0 READY: the main domain is out of reset and every slice has
       cleared its records; bit 1 HALTED: the main domain's copy of
       ``HALT``, through a two-flop synchronizer on ``fab_clk``; other bits 0
   * - CONTROL
     - 0x10004
     - RW
     - bit 0 HALT: legs are halted (see Trading halt); 1 after ``fab_rst_n``,
       cleared only by a write of 0; other bits read 0 and ignore writes

STATUS and CONTROL take zero-wait OKAY accesses. STATUS returns READY and
HALTED as they stand at the edge that ends the read's address phase. A write
of 1 to CONTROL sets ``HALT`` at the edge that ends its data phase and
cancels a write of 0 that is still on its way. A write of 0 clears ``HALT``
at the second ``fab_clk`` edge after that edge (see Resets). A read of
CONTROL returns the value of the last write, also when it directly follows
that write. A record access takes wait states while it crosses to ``clk``
and back: 9 with the block idle, and at most 17 under any traffic, because
it waits at dispatch until its slice has run down and then in its slice for
at most two grants and for write-window room (*Plan of pahang-mqr*, section
Credits and status slots). The slave takes a record write's data at the first
edge of its data phase, and the master holds ``HWDATA`` through the wait
states, as AHB-Lite requires. ``HRDATA`` is defined only in the last cycle of
an OKAY read. These accesses end at once, without wait states, with the
two-cycle ERROR response and have no effect: a size other than 32 bits, an
unaligned address, a write to field 6 or 7, a write to STATUS, an address with
``HADDR[16]`` = 1 other than 0x10000 and 0x10004, and a record access while
READY is 0. A record access that the main domain has not yet acknowledged when
it enters reset ends with ERROR after its wait states (see Resets).

Resets
------

Each reset pin is sampled as data by a two-flop synchronizer in its own
clock domain, and every flop behind it has a synchronous reset. A reset
therefore acts from the third edge of the domain's clock after the pin falls
(the fourth when the fall meets an edge). Every output of a domain is driven
to its idle value during its reset (valid and ready low, ``HREADYOUT`` high,
``HRESP`` OKAY), from the fifth edge of its clock after the reset pin falls at
the latest.

The AHB slave raises a record access's request to ``clk``, and clears
``HALT``, no earlier than two ``fab_clk`` edges after it samples the bus
inputs that ask for it. By then the synchronizer shows a fall of
``fab_rst_n`` before the sample, and the reset stops both. So no bus input
sampled at an edge after ``fab_rst_n`` has fallen starts or completes a
record access or clears ``HALT``, whatever the master drives from the fall.
A write of 1 to CONTROL sets ``HALT`` at once, because the reset sets it
too.

After ``rst_n`` rises, ``leg_ready`` and ``fill_ready`` rise once the records
are cleared, 256 to 300 ``clk`` cycles later. After ``fab_rst_n`` rises, the
slave takes a transfer from the third ``fab_clk`` edge on.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Every leg, fill, status word, message and frame in flight is lost and
       the sequence number returns to 0. The records of every instrument are
       cleared (256 cycles after release). ``leg_ready`` and ``fill_ready``
       stay low until the clear is done. On the AHB side READY reads 0 from
       within 3 ``fab_clk`` cycles of assertion until the clear is done. A
       record access that is under way ends with ERROR, unless the AHB side
       had already taken its acknowledge, in which case it ends OKAY with its
       own data. The main domain's copy of ``HALT`` is 1 during the reset and
       follows CONTROL again before ``leg_ready`` rises.
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles
     - The AHB slave returns to idle and ``HALT`` is set to 1 at the third
       ``fab_clk`` edge after the reset pin falls (the fourth when the fall
       meets an edge), so quoting stops (see Trading halt) until a write of 0.
       A lost control plane thus halts trading. A record access or CONTROL
       write that is under way may take effect or not, and is not reported.
       A record access that takes effect carries the data that the master
       drove before the fall. A CONTROL write that ends its data phase at
       the first or second edge after the fall may set ``HALT`` there, up
       to two edges before the reset does, whatever the master drives, and
       no cut write clears ``HALT``. The first access after release is served correctly,
       and READY and HALTED keep following the main domain, because their
       synchronizers are not reset by ``fab_rst_n``. Fills, record accesses
       and legs accepted before the halt takes effect are not affected.

Both together act as both. A port accepts nothing while the logic behind it is
in reset. The first cycle in which ``leg_ready`` or ``fill_ready`` is high
after reset takes a transfer, and so does an AHB access in the first cycle
after READY rises.

Power-up applies both resets, so trading starts halted. Bring-up waits for
READY, loads the limits of every instrument that will be quoted, and then
writes 0 to CONTROL. Legs sent before that are halted. HALTED reads 0 once
the main domain has taken the write.

Scan
----

``scan_en`` = 1 selects shift. Every flop is on a chain, and ASAP7's scan flop
has only an inverted output, so the value shifted out is the value shifted in,
inverted once per flop. The chains are:

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chain
   * - 4:0
     - top, ``clk``
   * - 5
     - top, ``fab_clk``
   * - 10:6, 15:11, 20:16, 25:21
     - slices 0 to 3, in slice chain order

``scan_out`` is 0 in the RTL. The chains are stitched in the layout.

Slice ports
-----------

``risk_slice`` has these ports, all on its north edge in this order. Every
input goes straight to a flop and every output comes from one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``dsp_valid``
     - in
     - 1
     - leg request
   * - ``dsp_row``, ``dsp_bank``
     - in
     - 8, 1
     - ``key[10:3]``, ``key[2]``
   * - ``dsp_payload``
     - in
     - 112
     - ``leg_data[127:16]``
   * - ``dsp_tag``
     - in
     - 25
     - {sequence number 8, leg index 8, ring row 9}, returned with the result
   * - ``fil_valid``
     - in
     - 1
     - fill request
   * - ``fil_row``, ``fil_bank``
     - in
     - 8, 1
     - key fields
   * - ``fil_payload``
     - in
     - 25
     - {side, quantity 24}
   * - ``cfg_req_valid``
     - in
     - 1
     - record access
   * - ``cfg_req_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``cfg_req_row``, ``cfg_req_bank``
     - in
     - 8, 1
     - key fields
   * - ``cfg_req_field``
     - in
     - 3
     - field of the AHB record map
   * - ``cfg_req_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rsp_valid``
     - out
     - 1
     - record access done, one cycle
   * - ``cfg_rsp_rdata``
     - out
     - 32
     - read data (as the AHB map)
   * - ``res_valid``
     - out
     - 1
     - decision, one cycle
   * - ``res_kind``
     - out
     - 1
     - 0 leg, 1 fill
   * - ``res_tag``
     - out
     - 25
     - the leg's ``dsp_tag``
   * - ``res_decision``
     - out
     - 2
     - legs: 0 accept, 1 drop (unchanged), 2 reject
   * - ``res_reason``
     - out
     - 3
     - reject reason
   * - ``res_status``
     - out
     - 1
     - a status word follows (reject or overfill)
   * - ``res_key``
     - out
     - 9
     - {row, bank}
   * - ``res_side``
     - out
     - 1
     - fill side
   * - ``res_qty``
     - out
     - 24
     - overfill excess
   * - ``dsp_credit``
     - out
     - 1
     - one leg request left the intake, one cycle
   * - ``fil_credit``
     - out
     - 1
     - one fill request left the intake, one cycle
   * - ``busy``
     - out
     - 1
     - pipeline, write window, outputs or clear not empty
   * - ``clear_done``
     - out
     - 1
     - records cleared since the last reset
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - gated clock, synchronous reset (active low)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 5, 5
     - scan

A result field that means nothing for its request is 0: ``res_tag``,
``res_decision`` and ``res_reason`` on a fill, ``res_reason`` on a leg unless
``res_decision`` is 2, ``res_side`` and ``res_qty`` on a leg, ``res_qty`` on a
fill without overfill, and ``res_key`` and ``cfg_rsp_rdata`` while their valid
is low, from the third ``clk`` edge after ``rst_n`` falls. A record write
answers with the field's new value. ``dsp_credit`` and ``fil_credit`` pulse at
the grant.

The slice grants its leg, fill and record intakes in rotation, one request a
cycle. Legs are decided in ``dsp_valid`` order and fills in ``fil_valid``
order. Requests of one key on different ports take effect in grant order.
Each intake is a queue of its own, so a request can take effect before one
of its key that reached another port earlier and still waits behind others
in its intake.

The top holds 6 leg credits and 4 fill credits for each slice, and never has
more than one record access outstanding in all slices together, so the slice's
configuration intake holds one request. A request is sent only with a credit
in hand, and the slice never refuses one. While ``rst_n`` is low or the clear
runs, the slice ignores no request, because the top sends none.
