Releases of pahang-mqr
======================

Release 2.3
-----------

Release 2.3 repairs one fault of release 2.2's top, found against the
interface specification and the plan. The slices do not change.

* A leg taken by the port could find its slice without a leg credit at
  dispatch, and the dispatcher's assertion ``leg_credit_at_dispatch``
  failed on legal traffic. Release 2.2 counted each slice's grant and bank
  work from the edge that takes a leg and ran it down by one a cycle, so
  legs that waited at dispatch for a status slot, for example while
  ``rej_ready`` was low, reached the slice together, and a leg one cycle
  behind a leg of its key cost the slice a second grant cycle that was
  never counted. The dispatcher now keeps a reserve of leg credits for
  each slice, the credits less the legs taken and not yet sent, and the
  port takes a leg only while every slice keeps one for the next leg. A
  leg taken one cycle after a leg of its key counts two grant cycles.

What changed:

* RTL: ``mqr_dispatch`` and ``mqr_top``. The slice's RTL is untouched.
* Bench: the credits phases at the end of the ``same_key`` run (*Bench,
  leg credits at dispatch, run 1*), and headers held to 15 cycles and one
  for each leg taken one cycle behind a leg of its key.
* The top's layout, again from RTL by the released scripts. Its LEF
  abstract is byte for byte release 1.1's, and the slice's routed DEF and
  LEF, built again, are byte for byte release 2.0's.
* Documents: the interface specification and the plan give the port's
  credit reserve and the second grant cycle of a chained leg.

For integration, beside release 2.2: ``leg_ready`` is also low while any
slice has no leg credit left for a next leg after the legs taken for it,
and a leg one cycle behind a leg of its key holds the port for a cycle.
Unchanged: ports, LEF pins, pin order and outlines of both levels, port and
slice budgets, clocks, the resets' lengths and the bring-up sequence.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``risk_slice``
     - *risk_slice, sign-off run 10*, release 2.0's slice, bench and power
       figures recorded, then ``signoff run --release``
     - SIGNOFF PASS with the release bars, 29 checks passed, record 29 of 29
   * - ``mqr_top``
     - *mqr_top, sign-off run 9*, moved figures recorded, then ``signoff
       run --release`` with the slice's report in place
     - SIGNOFF PASS with the release bars, 30 checks passed, ``levels``
       among them, record 30 of 30
   * - both levels
     - *Own checks, run 9*
     - every own check passes, the spare inventory among them
   * - the bench
     - *Bench, leg credits at dispatch, run 1*
     - the credits phases fail on release 2.2's RTL and pass on release
       2.3's

Main figures, from those runs, beside release 2.2's: setup slack +70.3 ps
in the slice (unchanged) and +39.2 ps at the top (+49.3), hold slack +5.4
ps and +4.9 ps (+3.8), no negative slack in flat timing at any slice copy,
skew 33.9 ps at SS and 37.1 ps at FF, 0.893 legs a cycle in sign-off's
bench (0.890), decision and header latency 11 and 13 cycles, 15 cycles in
the credits phases with up to 21 legs one cycle behind their key, halt
bound 2 edges, idle power 4.03% of the workload's over its traffic window
at TT (3.21%), static IR drop 1.62% over both levels, SLVT 2.68% of the slice's cells and 3.06% of the
top's, 18,213 cells at synthesis and 27,916 placed at the top. The top's
912 spare cells hold 2.88% of its cell area. The README's table gives every
target with its figure and run.

Open in release 2.3:

* The header limit under contention rests on the dispatcher's rules and
  the bench's cases, not on a proof for every stream. The record-access
  bound of 17 wait states and the fill wait of 23 cycles are derivations
  in the plan.
* The slice's sign-off power is averaged over the whole bench run; its
  configuration has no traffic window yet.
* The metal-only stage never uses spare flops or clock gates yet, and the
  patch generator moves one pin of an old cone at most.
* The top's mutant survivors are 18, 24, 96 and 107, release 2.2's 18, 23,
  95 and 106 under new numbers; 96 and 107 are equivalent. The slice's are
  13, 18, 23, 30, 90, 91 and 95 as before (*risk_slice, sign-off run 10*).
* The DRC deck checks a drawn fifth of each die's windows in a run.
  The new top passed five draws, 749 of its 1,440 windows (423 of the 702
  with logic), and the slice's layout is release 2.0's, with 75 of its 220
  windows checked (*DRC draws, run 3* and *run 6*). The windows that no draw reached have not been checked.
* SRAM timing and power rest on the kit's typical-only SRAM model.

Scripts and patches of the metal-only ECO trial (*Metal-only ECO, trial
runs 1 and 2*) ran on release 2.0's top. They stay in ``eco/`` and
``tests/cases/eco_trial/``, outside the build and CI, and run at commit
4dc03c2.

Release 2.2
-----------

Release 2.2 repairs two faults of release 2.1's top, found against the
requirements, the architecture of the trading halt and the interface
specification. The slices do not change.

* The first header beat left 16 to 19 cycles after the last leg when a
  slice's legs all wrote one bank. Such legs are granted at one in two
  cycles at best, and the port rule of release 2.1 assumed a grant a cycle,
  so legs taken before a message's last leg still waited in the slice's
  intake, and fills and record accesses granted among them added more. The
  dispatcher now counts the work that each slice owes its grant and each of
  its banks, the port takes a leg only while that work fits, and fills and
  record accesses go only to a calm slice.
* A CONTROL write of 1 halted legs only from the sixth to tenth ``clk``
  edge after its data phase, because release 2.1 delayed every CONTROL
  write by two ``fab_clk`` edges. A write of 1 now sets ``HALT`` at the
  edge that ends its data phase and cancels a write of 0 still on its way.
  A write of 0 keeps its two edges, so no write cut by ``fab_rst_n`` clears
  ``HALT``.

What changed:

* RTL: ``mqr_dispatch``, ``mqr_ahb_slave`` and ``mqr_top``. The slice's RTL
  is untouched.
* Bench: headers of 12 to 48 legs in one bank of one slice, alone, with
  fills and with record accesses, held to 15; the halt bound of writes of 1
  at full leg rate, counted from the data phase; the halt model (*Bench,
  release 2.2 repairs, run 1*).
* The top's layout, again from RTL by the released scripts. Its LEF
  abstract is byte for byte release 1.1's, and the slice's LEF and routed
  DEF, built again, are byte for byte release 2.0's.
* Documents: the interface specification gives the new port, fill and
  record-access rules and ``HALT``'s edge for each written value, and the
  grant order of one key's requests on different slice ports.

For integration, beside release 2.1: a write of 1 to CONTROL stops quoting
from the fourth ``clk`` edge after its data phase; a record access takes at
most 17 wait states under traffic (9 idle); a fill waits at dispatch for up
to 23 cycles; a burst of legs to one bank of one slice is taken at 0.5 legs
a cycle and to one slice at about 0.75. Unchanged: ports, LEF pins, pin
order and outlines of both levels, port and slice budgets, clocks, the
resets' lengths and the bring-up sequence.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``risk_slice``
     - *risk_slice, sign-off run 9*, release 2.0's slice, bench and power
       figures recorded, then ``signoff run --release``
     - SIGNOFF PASS with the release bars, 29 checks passed, record 27 of 27
   * - ``mqr_top``
     - *mqr_top, sign-off run 8*, moved figures recorded, then ``signoff
       run --release`` with the slice's report in place
     - SIGNOFF PASS with the release bars, 30 checks passed, ``levels``
       among them, record 28 of 28
   * - both levels
     - *Own checks, run 8*
     - every own check passes, the spare inventory among them
   * - the bench
     - *Bench, release 2.2 repairs, run 1*
     - the new cases fail on release 2.1's RTL and pass on release 2.2's
   * - the bench's last phase
     - *Bench, record accesses beside legs, run 1*: bench, coverage,
       mutants and gatesim of both levels again, on the same layouts
     - bench, coverage, mutants and gatesim pass at both levels; top
       mutants 93.3% / 90%, slice 86.7% / 85%

The two release runs ran the bench of commit 8a57a19. The head's bench
(commit b4f9713) adds the ``ahb`` run's phase of record accesses beside leg
streams and a wait-state limit on every record access, for three top
mutants of the new logic; the checks that run the bench were made again
with it.

Main figures, from those runs, beside release 2.1's: setup slack +70.3 ps
in the slice (unchanged) and +49.3 ps at the top (+50.4), hold slack +5.4
ps and +3.8 ps (+6.4), no negative slack in flat timing at any slice copy,
skew 31.9 ps at SS and 32.4 ps at FF, 0.890 legs a cycle, decision and
header latency 11 and 13 cycles (release 2.1 gave 19 on the same bench),
halt bound 2 edges from the data phase of a write of 1 (release 2.1: 10),
halted legs at 0.667 a cycle, idle power 3.21% of the workload's over its
traffic window at TT, static IR drop 1.62% over both levels, SLVT 2.68% of
the slice's cells and 5.49% of the top's, 18,202 cells at synthesis and
27,081 placed at the top, 87,348 over all levels. The top's 912 spare cells
hold 2.92% of its cell area. The README's table gives every target with its
figure and run.

Open in release 2.2:

* Legs of one key one cycle apart, closer than the requirements' same-key
  spacing of two cycles, cost the slice a cycle each, and at the end of a
  message such a chain moves the header by a cycle for each leg after the
  first. The bench's timed headers include no such chain.
* The header limit under contention rests on the dispatcher's rules, the
  bench's cases and about 950 probe messages. It is not proved for every
  stream. The record-access bound of 17 wait states and the fill wait of 23
  cycles are derivations in the plan.
* The slice's sign-off power is averaged over the whole bench run; its
  configuration has no traffic window yet.
* The metal-only stage never uses spare flops or clock gates yet, and the
  patch generator moves one pin of an old cone at most.
* The top's mutant survivors are 18, 23 and 95 (release 1.0's) and 106,
  which is equivalent (*Bench, record accesses beside legs, run 1*). The
  slice's are 13 and 18 again, which no stream through this top reaches
  (*risk_slice, sign-off run 9*), and 23, 30, 90, 91 and 95 as before.
* The DRC deck checks a drawn fifth of each die's windows in a run. The
  new top passed five draws, 747 of its 1,440 windows (415 of the 692 with
  logic), and the slice's layout is release 2.0's, with 75 of its 220
  windows checked (*DRC draws, run 3* and *run 5*). The windows that no
  draw reached have not been checked.
* SRAM timing and power rest on the kit's typical-only SRAM model.

Scripts and patches of the metal-only ECO trial (*Metal-only ECO, trial
runs 1 and 2*) ran on release 2.0's top. They stay in ``eco/`` and
``tests/cases/eco_trial/``, outside the build and CI, and run at commit
4dc03c2.

Release 2.1
-----------

Release 2.1 repairs two faults of release 2.0's top, found against the
requirements and the interface specification. The slices do not change.

* A record write or CONTROL write cut by ``fab_rst_n`` could act on data
  that the master no longer drove: the AHB slave saw the reset only through
  its synchronizer. The slave now raises a record request, and changes
  ``HALT``, no earlier than two ``fab_clk`` edges after sampling the bus
  inputs that ask for it, so a reset that fell before the sample stops
  both. A record access takes two more wait states (9 with the block idle,
  at most 13), and ``HALT`` takes a CONTROL write two ``fab_clk`` edges after
  its data phase.
* The first header beat of a burst of seven or eight legs to one slice left
  18 cycles after the last leg, against 15: the legs were taken by the port
  and then waited for a status slot. Each slice now has 12 status slots, the
  port takes a leg only while every slice has three free leg credits, and a
  fill yields to legs of its slice for up to 16 cycles. A long burst of
  legs to one slice is taken at about 0.6 legs a cycle.

What changed:

* RTL: ``mqr_ahb_slave``, ``mqr_dispatch`` and ``STATUS_SLOTS`` in
  ``mqr_pkg``. The slice's RTL is untouched.
* Bench: a master reset by ``fab_rst_n`` drops its write data, cut record
  and CONTROL writes with legs streaming, and every header timed with egress
  idle held to 15, contended messages included (*Bench, release 2.1
  repairs, run 1*).
* The top's layout, again from RTL by the released scripts. Its LEF
  abstract is byte for byte release 1.1's, and the slice's LEF and routed
  DEF, built again, are byte for byte release 2.0's.
* Documents: the interface specification states the reset, CONTROL, record
  access and latency behaviour that the RTL has, and the points that it
  left open.

Unchanged for integration: ports, LEF pins, pin order and outlines of both
levels, port and slice budgets, clocks, the resets' lengths and the
bring-up sequence.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``risk_slice``
     - *risk_slice, sign-off run 8*, release 2.0's slice built again, bench
       and power figures recorded, then ``signoff run --release``
     - SIGNOFF PASS with the release bars, 29 checks passed, record 27 of 27
   * - ``mqr_top``
     - *mqr_top, sign-off run 7*, moved figures recorded, then ``signoff
       run --release`` with the slice's report in place
     - SIGNOFF PASS with the release bars, 30 checks passed, ``levels``
       among them, record 28 of 28
   * - both levels
     - *Own checks, run 7*
     - every own check passes, the spare inventory among them
   * - the bench
     - *Bench, release 2.1 repairs, run 1*
     - the new cases fail on release 2.0's RTL and pass on release 2.1's

Main figures, from those runs, beside release 2.0's: setup slack +70.3 ps
in the slice (unchanged) and +50.4 ps at the top (+78.2), hold slack +5.4
ps and +6.4 ps (+9.3), no negative slack in flat timing at any slice copy,
skew 29.8 ps at SS and 36.9 ps at FF, 0.892 legs a cycle, decision and
header latency 11 and 13 cycles (the header now over contended messages
as well; release 2.0 gave 22 on the same bench), halt bound 2 edges from
the edge at which ``HALT`` takes the write, halted legs at 0.667 a cycle,
idle power 3.31% of the workload's over its traffic window at TT, static IR
drop 1.62% over both levels, SLVT 2.68% of the slice's cells and 3.56% of
the top's, 17,493 cells at synthesis and 26,160 placed at the top, 86,639
over all levels. The top's 912 spare cells hold 2.99% of its cell area. The
README's table gives every target with its figure and run.

Release 2.0 rebuilds from its commit like the earlier releases::

   git checkout 4dc03c2     # release 2.0
   make signoff SIGNOFF_FLAGS=--release

That command was run from a clean checkout of commit 756d384, whose design
and flow are those of 4dc03c2 (*Whole sign-off from a clean checkout, run
3*).

Open in release 2.1:

* Legs of one key one cycle apart, closer than the requirements' same-key
  spacing of two cycles, cost the slice a cycle each, and at the end of a
  message such a chain moves the header by a cycle for each leg after the
  first. The bench's timed headers include no such chain.
* The slice's sign-off power is averaged over the whole bench run; its
  configuration has no traffic window yet.
* The metal-only stage never uses spare flops or clock gates yet, and the
  patch generator moves one pin of an old cone at most.
* The top's mutant survivors are 18, 23 and 93 as before, the slice's 23
  (proved harmless by *Write-window proof, run 1*), 30, 90, 91 and 95.
* The DRC deck checks a drawn fifth of each die's windows in a run. The
  new top passed five draws, 753 of its 1,440 windows (421 of the 694 with
  logic), and the slice's layout is release 2.0's, with 75 of its 220
  windows checked (*DRC draws, run 3* and *run 4*). The windows that no
  draw reached have not been checked.
* SRAM timing and power rest on the kit's typical-only SRAM model.

Scripts and patches of the metal-only ECO trial (*Metal-only ECO, trial
runs 1 and 2*) ran on release 2.0's top. They stay in ``eco/`` and
``tests/cases/eco_trial/``, outside the build and CI, and run at commit
4dc03c2.

Release 2.0
-----------

Release 2.0 is the next base. Release 1.1 carried the trading halt as an
ECO on release 1.0's layout, and neither level had a spare cell, so any
change after the base layers were fixed would have needed a new base.
Release 2.0 folds release 1.1's signed-off function into ``rtl/``, ``tb/``
and ``model/`` and rebuilds both levels from RTL by the released scripts
with islands of spare cells, so that the next functional fix can be a
metal-only ECO (*Plan of pahang-mqr*, section Release 2.0: spare cells).
The function does not change.

What changed:

* RTL, bench and model: release 1.1's patches folded in; the RTL equals the
  locked release 1.1 RTL. The bench also prints the workload's traffic
  window.
* Both layouts, from RTL: 32 islands in each slice and 57 at the top, each
  of 16 RVT cells tied low by its own TIELO, fixed after placement and held
  by every later stage. The top's floorplan places every signal pin from a
  list taken from release 1.1's routed top.
* The head's build: ``make ci`` and ``make signoff`` build and sign off
  release 2.0 through ``signoff/mqr_top.toml``, which gained release 1.1's
  two halt crossings and its halt bound goal, and the power window of the
  workload's traffic. The release 1.1 patches, the ECO variant and its size
  goals left the head. The ECO scripts in ``eco/`` take a named start and
  patch, leave the spares out, and gained a metal-only stage.
* New own checks: the spare inventory on each level's final DEF, and the
  pin comparison against release 1.1's abstracts.

Unchanged for integration: ports, LEF pins, pin order and outlines of both
levels (*Pins and outline, release 2.0 against release 1.1*), port and
slice budgets, clocks, resets and the bring-up sequence.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``risk_slice``
     - *risk_slice, sign-off run 7*, whole run, figures recorded
     - SIGNOFF PASS, 28 checks passed
   * - ``risk_slice``
     - the same layout with ``signoff run --release``
     - SIGNOFF PASS with the release bars, 29 checks passed, record 27 of 27
   * - ``mqr_top``
     - *mqr_top, sign-off run 6*, whole run with the slice's report in
       place, figures recorded
     - SIGNOFF PASS, 29 checks passed, ``levels`` among them
   * - ``mqr_top``
     - the same layout with ``signoff run --release``
     - SIGNOFF PASS with the release bars, 30 checks passed, record 28 of 28
   * - both levels
     - *Own checks, run 6*
     - every own check passes, the spare inventory among them
   * - both levels
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
       756d384 into an empty folder (*Whole sign-off from a clean checkout,
       run 3*)
     - SIGNOFF PASS at both levels with the release bars, every own check
       passes; layouts equal the working build's

Main figures, from those runs, beside release 1.1's: setup slack +70.3 ps
in the slice (+70.9) and +78.2 ps at the top (+12.0; release 1.0 +29.8),
hold slack +5.4 ps (+11.5) and +9.3 ps (+12.9), no negative slack in flat
timing at any slice copy, skew 31.3 ps at SS and 34.2 ps at FF, 0.893 legs
a cycle, decision and header latency 11 and 13 cycles, halt bound 2 edges,
halted legs at 0.667 a cycle, idle power 3.27% of the workload's over its
traffic window at TT (release 1.1 on the same window 3.48%), static IR drop
1.62% over both levels, SLVT 2.68% of the slice's cells and 4.96% of the
top's, 15,695 cells at synthesis and 23,505 placed at the top, 84,841 over
all levels, 512 spare cells in each slice (75.1 um2, 2.08% of its cell
area) and 912 at the top (128.0 um2, 3.41%). The dies are release 1.1's.
The README's table gives every target with its figure and run.

The release runs, on the layouts of the recorded runs, each into a folder
of its own so that the slice's recorded report stayed in place for the
top's ``levels`` check::

   signoff run signoff/risk_slice.toml -j 4 --release --out build/signoff/risk_slice-release

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS risk_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mqr_top.toml -j 8 --release --out build/signoff/mqr_top-release

   PASS  drc          3 of 3 items passed, 3426 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS mqr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's took 71 minutes and the top's 57, side by side with each other
and with other runs.

The review's findings of release 1.1:

* R4-1, the workload's window: the sign-off configuration's power and the
  own idle check take the workload over its traffic window, from the first
  leg accepted to the last status word or MAC beat out. Release 1.1's
  netlists give 48.089 mW and 3.48% over it, where the whole run gave
  44.248 mW and 3.78% (*Own checks, run 6*). The slice's own sign-off
  still averages its power over the whole bench run.
* R4-2, CI's time: the sign-off step, the slice's placement checks and the
  top's early sign-off run side by side. ``.ci/run`` from a clean clone
  took 17.9 minutes at commit 812a5ac beside a sign-off run on eight
  threads (18.0 at 53e5967), within the aim of 20 minutes; in turn they
  had taken 25.
* R4-3, the worst paths: the top's setup margin is back above release
  1.0's (+78.2 ps against +29.8 ps), since the halt logic is placed with
  its unit. The slice's is release 1.1's within a picosecond. Hold in the
  slice fell from +11.5 to +5.4 ps, as *mqr_top, sign-off run 6* explains.

Readiness for a metal-only ECO: ``make eco-metal`` maps a patch, made by
the patch generator from a synthesis on the islands' masters, onto the
nearest free spares, reconnects in metal only and routes the touched nets
with every other wire held. A trial on release 2.0's top in a scratch
folder inverted STATUS.READY: five spares, 20 nets rerouted, frozen (ports,
pins, pin order, outline, base layers and placement kept), equivalence
against the trial RTL, placement, routing and slack passed (*Metal-only
ECO, trial run 1*). The patch generator now first tries to move one pin of
a changed register's old cone, and the same trial became one pin move with
no spare and two nets rerouted, with the same checks passing (*Metal-only
ECO, trial run 2*). The trial is not released and not in CI.

Open in release 2.0:

* The slice's sign-off power is averaged over the whole bench run; its
  configuration has no traffic window yet.
* The metal-only stage never uses spare flops or clock gates yet, and the
  patch generator moves one pin of an old cone at most. The trial now
  needs no spare, so mapping onto spares was last seen on a real patch in
  *Metal-only ECO, trial run 1* (*Metal-only ECO, trial run 2*).
* The top's mutant survivors are release 1.0's (18, 23 and 93), the slice's
  as before (23, proved harmless by *Write-window proof, run 1*).
* The DRC deck checks a drawn fifth of each die's windows in a run. The
  slice passed two further draws (75 of its 220 windows in all) and the
  top four (766 of its 1,440 windows, 418 of the 690 with logic), with no
  violation (*DRC draws, run 3*). The windows that no draw reached have
  not been checked.
* SRAM timing and power rest on the kit's typical-only SRAM model.

Releases 1.0 and 1.1 rebuild from their own commits, from a clean checkout
into an empty build folder::

   git checkout 7294746     # release 1.1, with release 1.0's top as its start
   make signoff SIGNOFF_FLAGS=--release

   git checkout dd7e1b0     # release 1.0
   make signoff SIGNOFF_FLAGS=--release

Both commands were run that way before: release 1.1's from commit ba811ec,
whose design and flow are those of 7294746 (*Whole sign-off from a clean
checkout, run 2*), and release 1.0's from dd7e1b0, whose design and flow
are those of 7025a70 (*Whole sign-off from a clean checkout, run 1*).

Release 1.1
-----------

Release 1.1 adds the trading halt (*Interface of pahang-mqr*, section
Trading halt): CONTROL at 0x10004, whose ``HALT`` bit halts every leg
taken from the fourth ``clk`` edge after the write, a power-up that is halted until bring-up
writes 0, and a halt that a reset of the AHB side alone starts. The card's
risk controls asked for the kill switch after release 1.0's layout had gone
to chip integration, so the change is a functional ECO on release 1.0's
routed top (*Plan of pahang-mqr*, section Release 1.1: trading halt). It
also fixes a fault of release 1.0 that the halt makes easy to reach: with a
frame held by ``mac_ready`` and 15 messages without survivors drained
behind it, the drain came round to the held frame's entry and sent the
frame a second time.

Release 1.1 is defined by release 1.0's RTL, constraints and flow
(unchanged in ``rtl/``, ``constraints/`` and ``flow/``) with the patches and
ECO scripts in ``eco/`` at commit 1da7297, and ``signoff/mqr_top_eco.toml``.
The slice is release 1.0's. The design review of the change, rows ECO-1 to
ECO-5, is in the design review table.

What changed:

* RTL, as ``eco/rtl.patch``: the AHB slave's CONTROL register, two
  synchronizers, the halt bit carried with each leg through the ingress
  register, the dispatcher's leg decision, the packer's count at a
  message's opening and its drain fix, and the status word of type 3. Twelve
  registers were added.
* The bench and reference model, as ``eco/tb.patch``: bring-up clears the
  halt, and the runs cover the review's five faults and the halt bound.
* The top's layout, by ``make eco``: 623 cells added, 260 swept, 77
  resized and one moved, 1,850 nets rerouted (*mqr_top_eco, ECO runs and
  sign-off run 1*). Ports, pins, outline and every other start cell's place
  and clock are release 1.0's.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``risk_slice``
     - release 1.0's layout, unchanged; its release run (Release 1.0 below)
     - SIGNOFF PASS with the release bars, 29 checks passed
   * - ``risk_slice``
     - the same layout built again by ``make signoff`` from a clean
       checkout, with ``--release`` (*Whole sign-off from a clean checkout,
       run 2*)
     - SIGNOFF PASS with the release bars, 29 checks passed, record 23 of 23
   * - ``mqr_top_eco`` (release 1.1's top)
     - *mqr_top_eco, sign-off run 1*, whole run, figures recorded
     - SIGNOFF PASS, 30 checks passed, ``frozen`` and ``levels`` among them
   * - ``mqr_top_eco``
     - the same layout with ``signoff run --release``
     - SIGNOFF PASS with the release bars, 31 checks passed, record 26 of 26
   * - ``mqr_top_eco``
     - built again by ``make signoff`` from a clean checkout, with
       ``--release`` (*Whole sign-off from a clean checkout, run 2*)
     - SIGNOFF PASS with the release bars, 31 checks passed, record 26 of 26
   * - release 1.1's top
     - *Own checks, run 5*, and again in the clean run
     - every own check passes

Main figures of release 1.1, from those runs: setup slack +12.0 ps at SS
(release 1.0: +29.8 ps) and hold slack +12.9 ps at FF (+8.8 ps), no
negative slack in flat timing at any slice copy, skew 33.2 ps at SS and
36.5 ps at FF, 0.893 legs a cycle, decision and header latency 11 and 13
cycles, halt bound 2 edges (at most 3), halted legs accepted at 0.667 a
cycle, idle power 3.78% of the workload's at TT (1.672 mW; the rise from
3.51% comes mostly from a longer workload run, *Own checks, run 5*), static
IR drop 1.580% over both levels, SLVT 2.88% of the top's cells, 15,769
cells at synthesis and 23,705 placed at the top, 84,915 over all levels.
The die is release 1.0's, 140,093.9 um2.

The release run of release 1.1's top took 57 minutes on eleven threads::

   signoff run signoff/mqr_top_eco.toml -j 11 --release --out build/signoff/mqr_top_eco-release

   PASS  drc          3 of 3 items passed, 3356 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS mqr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
ba811ec into an empty folder built every level, gave both verdicts above
with the release bars, and passed every own check on release 1.1's top
(*Whole sign-off from a clean checkout, run 2*). The release 1.0 top that
it built as the ECO's start equals the released one: its synthesized
netlist, DEF, routed netlist and SPEF byte for byte, its GDS by klayout's
layout comparison (the files differ in the header's date). Release 1.1's
top, the slice and its views came out equal in the same way. The first
attempt, from commit a0f51f4, stopped in the ECO variant's sign-off:
``signoff-eco`` did not name the patched bench as a prerequisite, and the
working build had it from earlier runs. Commit ba811ec added it.

The DRC deck checks a drawn fifth of each die's 10 um windows in a run.
Four further draws at each level, on the slice and on release 1.1's top,
passed as well (*DRC draws, run 1* and *run 2*). Placed on the die, the
five draws of each level checked 86 of the slice's 220 windows (74 of its
95 windows with logic) and 772 of the top's 1,440 (379 of 592 with logic).

Open in release 1.1:

* The three surviving mutants of the top are release 1.0's (18, 23 and
  93); none lies in the new logic. Slice mutant 23 survives, and the write
  window was proved unable to overflow under it (*Write-window proof, run
  1*).
* The DRC deck has not checked 134 of the slice's 220 windows (21 of them
  with logic) nor 668 of the top's 1,440 (213 with logic); the draws favour
  windows with logic, and each further draw adds fewer new windows.
* SRAM timing and power rest on the kit's typical-only SRAM model.

At release 1.1's commit, ``make views`` writes its hand-off views under
``build/views/mqr_top_1v1/``, beside release 1.0's (*Integration notes of
pahang-mqr*, section Release 1.1).

Release 1.0
-----------

Release 1.0 is the design at commit 7025a70: the RTL frozen at fa2bbe0 with
the clock gates of commit c349cd1, the constraints of both levels with the
slice's port budgets, and the flow that builds both levels from them, in
which the top now holds its registers that drive slice inputs over their
pins. An earlier draft of these notes named commit 75430cf; its top missed
the slice's leg-request budget, and the top was built again at 7025a70
before either release run of the top was made. The slice is the same at
both commits. The commits after 7025a70 change records, documents, the
pending list, a make variable for the sign-off flags, the bench (one more
phase of the ``same_key`` run) and a bounded model of the write window, not
the design or its flow (After the release). This section says what the
release holds, how each level was judged, what is open and how to rebuild
it.

Contents
~~~~~~~~

* ``mqr_top``, 473.418 x 295.920 um, with four copies of the hardened
  partition ``risk_slice`` (94.770 x 214.650 um) and 26 SRAMs, for a main
  clock of 966.8 MHz and an AHB clock of 250 MHz, in ASAP7.
* The hand-off views of each level from ``make views``: routed database,
  GDS, LEF abstract, Liberty at SS, TT and FF, netlists with and without
  power pins, SPEF for each extraction corner, and the SDC of each mode
  (*Integration notes of pahang-mqr*, section Hand-off files). None of them
  is committed; each is rebuilt from the repository. ``make views`` and
  ``make views-check`` passed on the layouts of this release, in the working
  build and in the clean checkout at commit 7025a70, where they took four
  minutes and wrote the same LEF, Liberty, SDC and netlist files byte for
  byte.
* The interface (*Interface of pahang-mqr*), the plan (*Plan of
  pahang-mqr*), the design review table and the integration notes.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``risk_slice``
     - *risk_slice, sign-off run 6*, whole run, figures recorded
     - SIGNOFF PASS, 28 checks passed
   * - ``risk_slice``
     - the same layout with ``signoff run --release``
     - SIGNOFF PASS with the release bars, 29 checks passed
   * - ``mqr_top``
     - *mqr_top, sign-off run 5*, whole run with the slice's report in
       place, figures recorded
     - SIGNOFF PASS, 29 checks passed, ``levels`` among them
   * - ``mqr_top``
     - the same layout with ``signoff run --release``
     - SIGNOFF PASS with the release bars, 30 checks passed
   * - both levels
     - *Own checks, run 4*
     - every own check passes

Main figures, from those runs: setup slack +70.9 ps (slice) and +29.8 ps
(top) at SS, hold slack +11.5 ps and +8.8 ps at FF, no negative slack in
flat timing at any slice copy in either mode, every slice port group within
its budget at every copy, skew across the levels 33.2 ps at SS and 36.5 ps
at FF, 0.893 legs a cycle, decision latency 11 and header latency 13
cycles, idle power 3.51% of the workload's at TT, static IR drop 1.58% over
both levels, 84,863 cells at synthesis and 104,990 as placed over all
levels. The README's table gives every target with its figure and run.

Release runs
~~~~~~~~~~~~

Each level's layout was judged once more with the release bars, which also
hold every main figure against the record that its deciding run wrote::

   signoff run signoff/risk_slice.toml -j 4 --release --out build/signoff/risk_slice-release

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS risk_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mqr_top.toml -j 4 --release --out build/signoff/mqr_top-release

   PASS  drc          3 of 3 items passed, 6108 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS mqr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's run took 38 minutes, the top's 102 minutes, both on four threads.

Open
~~~~

* Slice mutant 23 survives the bench. The write window was proved unable
  to overflow under it, as in the released design, so it only moves the
  cycle of a grant (*Write-window proof, run 1*). Two slice and two
  top survivors are caught only by the bench probe, which sign-off's bench
  cannot include.
* SRAM timing and power rest on the kit's typical-only SRAM model.

After the release
~~~~~~~~~~~~~~~~~

* ``make signoff SIGNOFF_FLAGS=--release`` ran as one command from a clean
  checkout of commit dd7e1b0, whose design and flow are those of 7025a70,
  into an empty build folder: SIGNOFF PASS with the release bars at both
  levels, every own check passing, in about three hours (*Whole sign-off
  from a clean checkout, run 1*). Its DEF and netlists equal the release's
  byte for byte and its GDS by klayout's layout comparison (the files differ
  in the header's date).
* The bench's ``same_key`` run gained a phase that fills the slice's write
  window to its fifth entry (commit 4048efa). It catches slice mutants 13
  and 18, which had survived: the slice's mutant figure is now 93.3%. The
  design, its layouts and every recorded figure are unchanged; sign-off's
  checks that run the bench passed again on both levels with it (*Bench,
  write-window phase, run 1*).
* Unbounded proofs on the slice's RTL (``make model-window-proof``), by
  k-induction and by abc pdr, show that the write window cannot overflow
  from reset under the top's input rules, in the released design and under
  slice mutant 23. The design is unchanged (*Write-window proof, run 1*).

Rebuilding
~~~~~~~~~~

From a clean checkout of release 1.0's commit, with ``build/`` empty or a
link to an empty folder::

   make top-gds signoff-top   # release 1.0's top again: its flow and sign-off
   make views        # the hand-off views of both levels
   make views-check

At the head, ``make signoff`` builds and signs off release 2.1, and
release 1.0 rebuilds from its own commit (Release 2.0 above). ``SIGNOFF_FLAGS=--release`` gives the sign-off runs the
release bars. The flow runs on four threads and repeats exactly at that
count. On the machine that made this release the two levels' flows took
about 2 and 4 minutes, the slice's sign-off about 40 minutes and the top's
95 to 113. The top's synthesis names the slice's views as prerequisites, so
any single target (``make top-gds``, ``make views``, ``make signoff``) builds
both levels in order in one command from an empty folder; ``make signoff``
did so from a clean checkout of commit ba811ec (*Whole sign-off from a clean
checkout, run 2*). Until commit
7c55f53 it found the views by a pattern when make started, and a single
command from an empty folder synthesized the top without them.
