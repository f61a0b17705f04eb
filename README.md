pahang-mqr
==========

pahang-mqr is the mass-quote encoder and pre-trade risk engine of a trading
NIC. The host writes full quote tables one leg per beat. Each leg that differs
from what was last sent is checked against the collar, clip and position
limits of its instrument, held in SRAM, and the legs that pass leave for the
100GbE MAC as 32-byte repeating-group entries of one message. Fills from the
execution-report parser update positions through the same read-check-write
pipeline, and limits load over AHB-Lite. A write of 1 to CONTROL.HALT
stops quoting within three clock edges of its data phase.

The design is built in ASAP7 at 966.8 MHz as two levels: the top `mqr_top` and
four copies of the hardened partition `risk_slice`, with 26 SRAMs in all.

![Routed top level of release 2.3, its spare-cell islands in red](runs/mqr_top_spares.png)

Status
------

Release 2.3 is the head (`doc/release.rst`). It repairs one fault of
release 2.2's top: a leg taken by the port could find its slice without a
leg credit at dispatch, when legs waited there for status slots or followed
a leg of their key by one cycle, and the dispatcher's assertion
`leg_credit_at_dispatch` failed on legal traffic. The dispatcher now keeps
a reserve of leg credits for each slice and counts a leg one cycle behind
its key as two grant cycles, and the bench's credits phases, at the end of
its `same_key` run, fail on release 2.2's RTL and pass on release 2.3's
(bench-credits-1). The
slices are release 2.0's. The top is laid out again from RTL by the
released scripts, and its LEF abstract is byte for byte release 1.1's, so
ports, pins, pin order and outline are unchanged. Both levels have SIGNOFF
PASS with the release bars and their moved figures recorded
(risk_slice-signoff-10, mqr_top-signoff-9), and every own check passes
(own-checks-9). CI's `.ci/run` passed on a clean clone of commit
be07a9b.

The metal-only ECO trial (eco-metal-only-1, eco-metal-only-2) ran on
release 2.0's top. Its scripts and patch stay in `eco/` and
`tests/cases/eco_trial/`, outside the build and CI, and run at commit
4dc03c2.

The table is for release 2.3: the slice's layout is release 2.0's
(risk_slice-signoff-10), and the top's is that of commit eda5fb6.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS with 5% OCV | 1.0343 ns, slack >= 0 | slice +70.3 ps, top +39.2 ps (sign-off, extracted); release 2.2: +70.3 and +49.3 ps | risk_slice-signoff-10; mqr_top-signoff-9 |
| Hold at FF | slack >= 0 | slice +5.4 ps, top +4.9 ps (sign-off) | risk_slice-signoff-10; mqr_top-signoff-9 |
| Flat setup and hold across both levels | slack >= 0 at every slice copy, both modes, SS and FF | no negative slack; boundary hold >= 41.6 ps at FF | own-checks-9 |
| Slice port budgets against flat timing | every group within its budget | all within; leg requests 193.4 to 219.8 ps against 345 ps | own-checks-9 |
| Skew across the hierarchy | <= 100 ps | 33.9 ps at SS, 37.1 ps at FF (clk) | own-checks-9 |
| Sustained throughput | >= 0.85 legs a cycle | 0.893 in sign-off's bench, 0.885 in the project's simulator (release 2.2: 0.890 and 0.886) | bench workload, in mqr_top-signoff-9; bench-credits-1 |
| Decision latency | <= 12 cycles | 11 | bench latency, in mqr_top-signoff-9 |
| Header latency, egress idle | <= 15 cycles, and one more for each leg one cycle behind a leg of its key | 13, contended messages included, 12 to 48 legs in one bank of one slice with fills and record accesses among them; 15 with up to 21 such legs in the credits phases, 13 less them | bench latency and same_key, in mqr_top-signoff-9; bench-credits-1 |
| Leg credit at dispatch | every leg taken finds its credit, as the plan states | no assertion failure in any run; release 2.2 failed 140 times in the same_key run | bench same_key, in mqr_top-signoff-9; bench-credits-1 |
| Halt bound | <= 3 clk edges after the data phase of a write of 1 | 2 (release 2.1: 10 on the same bench) | bench spec_cases, in mqr_top-signoff-9; bench-repairs-2 |
| Halted acceptance | 2 in 3 cycles, as specified | 0.667 legs a cycle | bench rejects, in mqr_top-signoff-9 |
| Record access, cut by fab_rst_n | old or new value, never other data | 88 cut writes in the ahb run pass | bench-repairs-1; mqr_top-signoff-9 |
| Record access, wait states | at most 17 under any traffic, as the interface specification gives | at most 13 in the bench (same_key) | bench-repairs-2; bench-access-1 |
| Idle standard-cell power | <= 15% of workload | 4.03% (1.967 mW against 48.864 mW over the workload's traffic window, TT); release 2.2 3.21% | own-checks-9 |
| Static IR drop | 3% (2.4% top + 0.6% slice) | top 1.13%, slice 0.49%, 1.62% in all | mqr_top-signoff-9; risk_slice-signoff-10; own-checks-9 |
| SLVT share | <= 35% a level | slice 2.68%, top 3.06% | own-checks-9 |
| Slice starting utilization | 52% | 51.9% | own-checks-9 |
| Top aspect | about 1.6:1 | 1.60 (473.4 x 295.9 um) | own-checks-9 |
| Channels between slices | <= 12 um | 10.2 um | own-checks-9 |
| Die area | slice <= 20,400 um2, top <= 140,500 um2 | 20,342.4 and 140,093.9 um2 | risk_slice-signoff-10; mqr_top-signoff-9 |
| Pins, pin order, outline | release 1.1's | top LEF abstract byte for byte release 1.1's, slice's release 2.0's | mqr_top-signoff-9; pins-2v0-1v1 |
| Cells, synthesis | about 102,000 in all | slice 17,296, top 18,213, all levels 87,359 (sign-off's count) | risk_slice-signoff-10; mqr_top-signoff-9 |
| Cells, placed | | slice 20,895, top 27,916, spares included | risk_slice-signoff-10; own-checks-9 |
| Spare cells | every register within 30 um of an island, >= 2% of cell area | slice 32 islands, 512 cells, 2.08%, farthest register 18.7 um; top 57 islands, 912 cells, 2.88%, 23.0 um | own-checks-9 |
| Mutants caught | >= 85% of 30, >= 70% of 20 in control | slice 86.7% / 85%, top 93.3% / 90% | risk_slice-signoff-10; mqr_top-signoff-9 |
| DRC | no violation | 0 at both levels; slice on three draws (75 of 220 windows), top on five (749 of 1,440) | risk_slice-signoff-10; mqr_top-signoff-9; drc-draws-6 |
| WRITE_WINDOW | 3 to 6 | 6 | doc/plan.rst |

Open:

- Legs of one key one cycle apart, closer than the requirements' same-key
  spacing of two cycles, cost the slice a cycle each. At the end of a
  message such a chain moves the header by a cycle for each leg after the
  first, so a chain of four adds three cycles. A registered `leg_ready`
  cannot see the next key (`doc/interface.rst`, section Latency and
  throughput). The same_key run times 301 headers with such chains.
- The header limit under contention rests on the dispatcher's rules, the
  bench's cases and, for release 2.2's rules, about 950 probe messages
  (bench-repairs-2, bench-credits-1), not on a proof for every stream. The record-access bound of 17 wait states and a
  fill's wait of at most 23 cycles are derivations in the plan.
- The slice's sign-off averages its power over the whole bench run; only
  the top's configuration has the workload's traffic window.
- The metal-only stage never uses spare flops or clock gates yet, and its
  patch generator moves at most one pin of an old cone. Its trial ran on
  release 2.0's top (eco-metal-only-1, eco-metal-only-2) and runs at commit
  4dc03c2. Spare mapping was last run on a real patch in eco-metal-only-1.
- Sign-off's DRC deck runs on a drawn fifth of each die's 10 um windows.
  The slice's layout is release 2.0's, whose three draws checked 75 of
  its 220 windows (69 of 107 with logic, drc-draws-3). Release 2.3's top
  passed five draws, 749 of its 1,440 windows (423 of 702 with logic,
  drc-draws-6).
  The windows that no draw reached have not been checked.
- Top survivors 18, 24, 96 and 107 are the changes that release 2.2 numbered
  18, 23, 95 and 106 (mqr_top-signoff-3, bench-access-1): 18 and 24 hold a
  clock gate open and are caught only by the bench probe's idle check, which
  sign-off's bench cannot include, and 96 and 107 are equivalent. Slice
  survivors 13 and 18 change write-window entries that no stream through
  this top reaches, 23 leaves the window unable to overflow
  (window-proof-1), and 30, 90, 91 and 95 are as before
  (risk_slice-signoff-10).
- The bench catches release 2.2's credit fault through the dispatcher's
  assertion alone; its header check of 15 cycles and one for each chained
  leg passes on release 2.2 too (bench-credits-1).
- Idle power rose from 3.21% to 4.03% of the workload's on the new top,
  within the limit; the cause was not traced (own-checks-9).
- The top's power figure was not recorded again: a power record on the
  slice's record report left the slices out (28.48 mW), so the record keeps
  release 2.2's 252.7 mW, and the release run's 253.0 mW was held to it
  (mqr_top-signoff-9).
- SRAM timing and power rest on the kit's typical-only SRAM model.

Release 2.2 is commit c5ee6a1 and release 2.1 commit 76a399e. Release 2.0 (commit 4dc03c2), 1.1 (commit
7294746) and 1.0 (commit 7025a70) are rebuilt from their release commits;
`doc/release.rst` gives the commands and their verdicts.

RTL freeze
----------

The slice's RTL and the library's clock-gate and SRAM wrappers stay as
locked. The top's RTL changed for the two repairs of release 2.1 and the
two of release 2.2 and the one of release 2.3, each with its failing test
in the bench (bench-repairs-1, bench-repairs-2, bench-credits-1). A later RTL change needs a
reason from a report, a review or a failing test, recorded with the change.

Layout
------

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `mqr_pkg.sv`, wrappers in `lib/`, the slice in `slice/`, the top in `top/` |
| `eco/` | the ECO tools: functional patch generator, edit and routing scripts, the metal-only mapping and routing onto spare cells, the picture script |
| `model/` | reference model (`mqr_ref_pkg.sv`) and protocol models (`murphi/`) |
| `tb/` | self-checking top-level testbench and simulation models of the SRAMs and clock gate |
| `constraints/` | SDC for each level, both modes selected by `SIGNOFF_MODE` |
| `flow/` | floorplan, power grid, scan, placement with the spare islands, clock tree, routing and view scripts for each level |
| `scripts/` | the project's own checks (layout targets, flat timing, skew, scan shift, SLVT share, IR sum, spare inventory, pin comparison) |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | the plan, the interface specification, the design review, integration notes and release notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/cases/` | bad inputs of the own checks, and the metal-only ECO trial |
| `tools/` | everything specific to the tools used: make include, synthesis script, versions |

The tools, their versions and which one runs each step are in
`tools/README.rst`. The sign-off command `signoff` is a tool that the project
needs installed.

Building
--------

The test command, which CI runs:

    make ci

It checks the locked limits, the design rules and every testbench run
through sign-off on release 2.3, builds the slice through placement (with
its spare islands) with its equivalence proof, layout check and early
sign-off, and synthesizes the top for its early sign-off. The three parts
share no file and run side by side. `.ci/run` from a clean clone with an
empty HOME took 22.2 minutes at commit be07a9b with nothing else running,
over the requirements' aim of 20 minutes (15.5 at commit 2053224, before
the credits phases lengthened the same_key run that every mutant reruns).

`make signoff` builds both levels from RTL, runs the slice's sign-off beside
the top's layout, then the top's sign-off and the own checks;
`SIGNOFF_FLAGS=--release` on its command line passes the release bars to
both sign-off runs. Other targets: `make bench` (every testbench run in the
simulator, with the clock-gate probe), `make bench-gate-faults`, `make
views` (the hand-off views of both levels) and `make views-check`, `make
own-checks` and `make own-checks-bad`, `make own-spares` (the spare
inventory of both levels), `make doc-spares` (the island tables of the
integration notes), `make runs/risk_slice_spares.png
runs/mqr_top_spares.png`, `make eco ...` and `make eco-metal ...` (a
functional or metal-only ECO on a named start, `tools/eco.mk`), `make
drc-windows`, `make model` (the protocol models, outside CI), `make
model-window` and `make model-window-proof` (the slice's write window,
outside CI), `make slice-place`, `make slice-route slice-views slice-gds`,
`make top-place`, `make top-layout`.
