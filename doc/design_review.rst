Design review
=============

The plan of pahang-mqr was reviewed against the requirements by working
concrete cases through it, and the faults that could be shown were fixed in the
plan. DR-1 to DR-7 come from the review of the architecture plan (*Design review
of the architecture plan*). DR-8 to DR-10 come from the review of the later
changes to the specification, R2-1 to R2-4 from the review of the routed
design, ECO-1 to ECO-5 from the review of the trading halt of release 1.1
(*Plan of pahang-mqr*, section Release 1.1: trading halt), and SP-1 to SP-4
from the review of release 2.0's spare cells (section Release 2.0: spare
cells).

Each row names the run or check that covers the case. The runs are those of the
top-level testbench (workload, latency, samekey, rejects, ahb, resets,
messages, shortmsg, idle, cases), and the models are the protocol models of the
slice pipeline and of the AHB handshake. Their results are kept with the run
records and not here.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The two packer SRAMs were used as two buffers in turn, switching only
       at a message boundary onto an empty buffer. A one-leg unchanged message
       goes to A, then a one-leg changed message and a 200-leg message go to B.
       The second message is decided at edge 12 but cannot be read until
       ingress leaves B about 200 cycles later, far past the 15-cycle header
       limit. A 256-leg message after them fills B in mid-message and ingress
       stalls for good.
     - serious
     - One ring of 512 rows over both SRAMs, even rows in A and odd rows in B,
       with a two-entry write queue per SRAM and drain reads ahead of writes.
       Messages drain in order as soon as they are decided, while later ones
       are written.
     - latency (short messages ahead of long ones, each header within 15
       cycles with egress idle), messages (a 256-leg message after a one-leg
       one, back-to-back 256-leg messages under long MAC back-pressure, with a
       watchdog)
   * - DR-2
     - After ``rst_n`` with no traffic, a slice's root clock gate stayed open
       only for reset plus 16 cycles, because ``busy`` covered requests only.
       The 256-cycle record clear stopped near row 15, record accesses kept
       failing, and nothing opened the gate again. A clear counter at the top
       instead would let the rest of the clear overwrite a limit written in the
       meantime. Also, ``busy`` reaches the gate about five cycles after a
       dispatch.
     - serious
     - ``busy`` covers the clear, and the top holds the gate open from a
       dispatch until its credit returns. Legs and fills wait until all four
       slices report ``clear_done``, and record accesses are refused until
       READY (DR-10).
     - resets (limits loaded over AHB in the first cycle after READY rises and
       every field read back, a leg in the first cycle in which ``leg_ready``
       rises), assertion that no slice clock stops while its ``busy`` is high
   * - DR-3
     - With ``WRITE_WINDOW`` = 4, eight writing requests to bank 0 of one
       slice are granted at edges 4 to 11 while reads on that bank block every
       write-back. The grants at edges 10 and 11 see an occupancy of 2 and 3,
       four cycles old, and a fifth entry arrives at edge 12. A position update
       is lost, or a same-key follower reads a stale row and passes a limit
       that it breaches.
     - serious
     - An entry is reserved at the grant, and the arbiter stalls when held and
       reserved entries reach ``WRITE_WINDOW``. A request that does not write
       frees its reservation at check 2. Once the window is full a write-back
       wins over reads.
     - samekey (bursts of writers to one bank with same-key followers at
       spacings 1 to 6, against the reference model), assertion that the
       occupancy never exceeds ``WRITE_WINDOW``, pipeline model
   * - DR-4
     - After reset all limits are zero, so each changed leg is rejected and
       each fill clamps. With a leg and a fill on each cycle the slices make
       two status words a cycle, ``rej_data`` takes one, and ``res_*`` has no
       ready. Once ``rej_ready`` is low for longer than the merge buffer is
       deep, status words are lost.
     - serious
     - The dispatcher reserves a status slot of the slice for each leg and
       fill, and stalls that link when none is free. A slot is released by a
       decision without a status word or when ``rej_data`` is taken. The merge
       keeps compact entries and builds the word at the output.
     - rejects (zero limits, legs and fills at full rate, ``rej_ready`` low
       for long random stretches, each status word counted against the
       reference model)
   * - DR-5
     - A write W1 raises the AHB request, ``fab_rst_n`` pulses while the main
       side serves W1, and the master issues W2 in the first cycle after
       reset. The main side raises the acknowledge for W1 while the request is
       high again for W2, so W2 ends OKAY without taking effect, or a read
       returns W1's data.
     - serious
     - The main side records a drop of the synchronized request during
       service, withholds that acknowledge, and then serves the new request.
       ``fab_rst_n`` lasts at least 4 ``fab_clk`` cycles, which covers its
       synchronizer plus three ``clk`` cycles. A main reset during an access
       ends it with ERROR.
     - resets (``fab_rst_n`` pulsed in each cycle of a write and of a read
       handshake, then an access in the first cycle after it, data checked,
       and the same with ``rst_n``), ahb, handshake model
   * - DR-6
     - The MAC takes 0.808 beats a cycle. At 0.85 legs a cycle with a third
       surviving, entries need 0.567 beats a cycle, and each frame adds two
       header beats and about 1.5 beat-times of framing. For messages of 12
       legs or fewer this exceeds the MAC, and with 4-leg messages ingress
       settles near 0.59 legs a cycle.
     - serious
     - The specification fixes the throughput workload (16 to 64 legs a
       message, uniform keys, a third changed, ``mac_ready`` high on 100 of
       every 123.75 cycles) and derives the MAC bound for shorter messages
       (*Plan of pahang-mqr*, section Throughput).
     - workload (at least 0.85 legs a cycle), shortmsg (rate recorded against
       the derived bound)
   * - DR-7
     - The SRAMs alone draw about 1.6 W/mm2 over a slice, and about 2 W/mm2
       with the cells. Scaled from the kit's reference grids, the top's grid
       needs about 1.6% at best, most of the 2.0% that the first split gave
       it, while a slice needs far less than its 1.0%.
     - minor
     - 2.4% for the top's grid and 0.6% for the slice's, with bumps at a pitch
       of 50 um or less and a source point over each bump pad.
     - static IR-drop check of sign-off at both levels, and the sum of the two
   * - DR-8
     - A bid of 100 is sent, and a fill of 100 then lowers the working bid to
       0. The host, whose view predates the fill, sends a cancel (bid size 0)
       at the same prices. The rule then in force compared sizes only with the
       working quantities, so the cancel matched and was dropped as unchanged
       although it differs from the last quote sent. A cut to the remaining
       size after a partial fill (100 sent, 60 filled, cut to 40) was dropped
       the same way.
     - serious
     - A leg is unchanged only when the quote record is valid, its prices and
       sizes equal the record, and its sizes also equal the working
       quantities.
     - cases
   * - DR-9
     - One-leg messages arrive while ``mac_ready`` is held low. A message
       stays open until its frame has left, and the plan set no limit, so the
       packer had to track up to 512 open messages (one per ring row). A
       message table of any smaller depth overflows.
     - serious
     - At most 16 messages are open. A first leg that would open a
       seventeenth waits with ``leg_ready`` low.
     - messages (one-leg messages with ``mac_ready`` held low)
   * - DR-10
     - Record accesses over AHB during the 256-cycle clear were specified in
       one place to wait for the clear and in another to end with ERROR. A
       testbench written to one rule fails an RTL built to the other, and a
       waiting access would hold the bus for the whole clear.
     - minor
     - One rule. A record access while READY is 0 ends with a two-cycle ERROR
       and has no effect. The STATUS register carries READY in the
       ``fab_clk`` domain, so software can poll it first.
     - ahb, cases
   * - R2-1
     - The header latency read 15 cycles in the top's sign-off and 13 in the
       slice's, from one bench and seed. The top's run had used an older
       bench, and the figure was the worst over whatever messages the run
       sent, contended ones among them: seven legs of a ten-leg message in
       one slice wait for a status slot.
     - minor
     - The figure that sign-off reads is the worst over every header timed
       with egress idle, contended messages included, and the bench fails a
       header later than 15. Twelve status slots a slice, the port's rule on
       the work that each slice owes its grant and banks, and fills and
       record accesses that wait for a calm slice keep a leg that the port
       has taken from waiting inside the block (*Plan of pahang-mqr*,
       section Credits and status slots). The uncontended headers must be
       equal over all 32. The plan gives the cycle account of the worst
       header path, which has no wait on it.
     - latency (seven and eight legs to one slice, fills among them; 12 to
       48 legs to one bank of one slice, alone, with fills and with record
       accesses), repeated from its seed in both simulators
   * - R2-2
     - With clocks running and no traffic the standard-cell power was 18.9%
       of the workload's against 15%, because the top's 5,327 registers were
       clocked at idle.
     - serious
     - Branch clock gates for each unit of the top in the RTL, and leaf gates
       from synthesis. Idle power is now 3.51% at TT (*Own checks, run 4*).
     - own idle-power check; idle run with the gate probe (every gated clock
       stops at idle and restarts); gate fault runs (an edge removed or a
       gate held open fails the run)
   * - R2-3
     - Mutants survived the bench: 4 of 30 in the slice and 3 of 30 at the
       top.
     - minor
     - Better tests for each, or a written reason why it is equivalent, in
       the sign-off run records. The write-window phase of ``same_key`` now
       catches slice mutants 13 and 18 (*Bench, write-window phase, run 1*).
       Slice mutant 23 still survives. The window was proved unable to
       overflow under it (*Write-window proof, run 1*), so it only moves the
       cycle of a grant under a full window, which the bench does not time.
       It stays listed as a weakness of the bench.
     - latency, idle (busy window and gate probe), same_key (write-window
       phase with read-back), mutant runs of sign-off, bounded window covers
       (``make model-window``), proofs that the window cannot overflow
       (``make model-window-proof``)
   * - R2-4
     - Every slice input had a minimum external delay of 0, so hold across
       the partition boundary was not budgeted.
     - minor
     - Budgets for every port group, maximum and minimum, from flat timing
       with margin (integration notes, section Slice port budgets). On the
       top of *mqr_top, sign-off run 5* every group of every copy lies
       inside its budget (*Own checks, run 4*).
     - flat timing at every slice copy, both modes, SS and FF; the flat
       figures compared with the budgets
   * - ECO-1
     - Power-up is halted and the host sends a one-leg message. The leg took
       the over-length path, but the packer loaded one expected decision at
       the message's opening. No slice decided it, so the drain's head never
       completed, later frames waited behind it, and with 16 messages open
       ``leg_ready`` stayed low until ``rst_n``.
     - serious
     - The packer counts only legs sent to slices when a message opens, so a
       message of halted legs has nothing to wait for and is released by
       the rule for messages without survivors.
     - messages (halted power-up with one-leg and longer messages, then a
       clear, every later frame and the open-message limit checked)
   * - ECO-2
     - A message opens at cycle 0 and HALT is written at cycle 10. As first
       planned, the open message completed normally, so its remaining legs
       were checked, written and sent while STATUS.HALTED already read 1.
     - serious
     - Every leg is judged by the main copy in the cycle that the port takes
       it, opening or not, with a bound of three ``clk`` edges after the
       write's data phase. A message stays halted from its first halted leg
       to its end.
     - spec_cases (HALT set and cleared at 34 positions around a message's
       legs, records read back), mixed with random halts; the bench's
       halt-bound figure, a goal of the ECO's sign-off
   * - ECO-3
     - Halted words leave from the over-length source, and a slice's status
       slot is released only by its decision or a word of its own source, so
       six halted legs to slice 0 would have held its slots for good,
       stalling fills during the halt and legs after it.
     - serious
     - Halted legs are admitted on the over-length FIFO's room alone, with
       no slice slot.
     - latency (fills to every slice during a halt, then legs at exact
       latency and at full rate after the clear)
   * - ECO-4
     - The over-length FIFO's room counts the word in flight, so
       back-to-back halted legs are taken at two in every three cycles, not
       at the usual rate.
     - minor
     - The specification states two in three cycles, and the plan no longer
       claims the usual rate.
     - rejects (rate over 600 cycles, at most two halted legs in any three
       cycles); the bench's halted-rate figure
   * - ECO-5
     - Trading runs with HALT at 0 and ``fab_rst_n`` pulses at its minimum
       length. HALT returns to 1 and every later leg is halted, while the
       release 1.0 reset table said traffic on ``clk`` is not affected.
     - minor
     - Kept, because a lost control plane must stop quoting. The
       ``fab_rst_n`` row of the reset table says so, and the release 1.0
       reset run expects it.
     - resets (each reset alone and both together, halted and not, with an
       access in the first cycle after each)
   * - SP-1
     - An island's TIELO holds the spare flops' clock, data and scan pins.
       The constraint gap check would stop on them as unclocked clock pins,
       stitching on a flop not clocked by ``clk``, the chain checks on scan
       flops on no chain, the tree's SRAM feed on the tie driver, and the
       shift simulation would count 64 to 80 more flops than its chains.
     - serious
     - Stitching, the chain and layout checks, the shift check and the
       tree's feed leave ``spare_*`` out, and the gap check passes by pins
       that a tie cell holds constant.
     - the first layouts of both levels with islands through every stage;
       the spare inventory check on each final DEF (*Own checks, run 6*)
   * - SP-2
     - The patch generator traces every register's clock and stops on a
       spare flop's tied clock; past that, every spare flop is listed as a
       removed register and the edit stage's sweep deletes it.
     - serious
     - The ECO scripts leave ``spare_*`` out of registers, clock tracing
       and the sweep. The metal-only stage takes its patch from the same
       generator, with the islands' masters as its only cells.
     - the metal-only trial on release 2.0's top, with a ``[frozen]`` check
       that keeps the base layers (*Metal-only ECO, trial run 1*)
   * - SP-3
     - With release 1.1 folded into the RTL, ``make ci`` would patch sources
       that already hold the patch, and ``make signoff`` would build the ECO
       on a start that is release 2.0's top.
     - serious
     - CI and ``make signoff`` build and sign off release 2.0 through
       ``signoff/mqr_top.toml``; the patches and the ECO variant left the
       head and rebuild from release 1.1's commit; the ECO steps take a
       named start and patch.
     - CI on the landing that folds the patches
   * - SP-4
     - A spare clock gate in the slice could only be used with its scan
       enable on ``scan_en``, and the slice's shift-mode timing stops on a
       gate held open by case analysis.
     - minor
     - Slice islands carry a third scan flop in place of the gate; top
       islands keep the gate.
     - the spare inventory check, which holds each level's island contents
