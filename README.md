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

![Routed top level of release 2.2, its spare-cell islands in red](runs/mqr_top_spares.png)

Status
------

Release 2.2 is the head (`doc/release.rst`). It repairs two faults of
release 2.1's top: the first header beat left 16 to 19 cycles after the
last leg when a slice's legs all wrote one bank, and a CONTROL write of 1
let legs through up to the tenth clock edge after its data phase.
The dispatcher now counts the work that each slice owes its grant and each
of its banks, the port takes a leg only while that work fits, and fills and
record accesses go only to a calm slice. A write of 1 sets HALT at the edge
that ends its data phase and cancels a clear still on its way, while a
write of 0 keeps the two edges that let a reset stop it (bench-repairs-2).
The slices are release 2.0's. The top is laid out again from RTL by the
released scripts, and its LEF abstract is byte for byte release 1.1's, so
ports, pins, pin order and outline are unchanged. Both levels have SIGNOFF
PASS with the release bars and their moved figures recorded
(risk_slice-signoff-9, mqr_top-signoff-8), and every own check passes
(own-checks-8). Those release runs ran the bench of commit 8a57a19. The
head's bench adds a phase for three mutants of the new logic, and the
checks that run the bench passed again with it on the same layouts
(bench-access-1). CI's `.ci/run` passed on a clean clone of commit
2053224.

The metal-only ECO trial (eco-metal-only-1, eco-metal-only-2) ran on
release 2.0's top. Its scripts and patch stay in `eco/` and
`tests/cases/eco_trial/`, outside the build and CI, and run at commit
4dc03c2.

The table is for release 2.2: the slice's layout is release 2.0's
(risk_slice-signoff-9), and the top's is that of commit 041c31a.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS with 5% OCV | 1.0343 ns, slack >= 0 | slice +70.3 ps, top +49.3 ps (sign-off, extracted); release 2.1: +70.3 and +50.4 ps | risk_slice-signoff-9; mqr_top-signoff-8 |
| Hold at FF | slack >= 0 | slice +5.4 ps, top +3.8 ps (sign-off) | risk_slice-signoff-9; mqr_top-signoff-8 |
| Flat setup and hold across both levels | slack >= 0 at every slice copy, both modes, SS and FF | no negative slack; boundary hold >= 47.1 ps at FF | own-checks-8 |
| Slice port budgets against flat timing | every group within its budget | all within; leg requests 188.3 to 232.6 ps against 345 ps | own-checks-8 |
| Skew across the hierarchy | <= 100 ps | 31.9 ps at SS, 32.4 ps at FF (clk) | own-checks-8 |
| Sustained throughput | >= 0.85 legs a cycle | 0.890 | bench workload, in mqr_top-signoff-8 |
| Decision latency | <= 12 cycles | 11 | bench latency, in mqr_top-signoff-8 |
| Header latency, egress idle | <= 15 cycles | 13, contended messages included, 12 to 48 legs in one bank of one slice with fills and record accesses among them (release 2.1: 19 on the same bench) | bench latency, in mqr_top-signoff-8; bench-repairs-2 |
| Halt bound | <= 3 clk edges after the data phase of a write of 1 | 2 (release 2.1: 10 on the same bench) | bench spec_cases, in mqr_top-signoff-8; bench-repairs-2 |
| Halted acceptance | 2 in 3 cycles, as specified | 0.667 legs a cycle | bench rejects, in mqr_top-signoff-8 |
| Record access, cut by fab_rst_n | old or new value, never other data | 88 cut writes in the ahb run pass | bench-repairs-1; mqr_top-signoff-8 |
| Record access, wait states | at most 17 under any traffic, as the interface specification gives | at most 13 in the bench (same_key) | bench-repairs-2; bench-access-1 |
| Idle standard-cell power | <= 15% of workload | 3.21% (1.556 mW against 48.493 mW over the workload's traffic window, TT); release 2.1 3.31% | own-checks-8 |
| Static IR drop | 3% (2.4% top + 0.6% slice) | top 1.13%, slice 0.49%, 1.62% in all | mqr_top-signoff-8; risk_slice-signoff-9; own-checks-8 |
| SLVT share | <= 35% a level | slice 2.68%, top 5.49% | own-checks-8 |
| Slice starting utilization | 52% | 51.9% | own-checks-8 |
| Top aspect | about 1.6:1 | 1.60 (473.4 x 295.9 um) | own-checks-8 |
| Channels between slices | <= 12 um | 10.2 um | own-checks-8 |
| Die area | slice <= 20,400 um2, top <= 140,500 um2 | 20,342.4 and 140,093.9 um2 | risk_slice-signoff-9; mqr_top-signoff-8 |
| Pins, pin order, outline | release 1.1's | top LEF abstract byte for byte release 1.1's, slice's release 2.0's | mqr_top-signoff-8; pins-2v0-1v1 |
| Cells, synthesis | about 102,000 in all | slice 17,296, top 18,202, all levels 87,348 (sign-off's count) | risk_slice-signoff-9; mqr_top-signoff-8 |
| Cells, placed | | slice 20,895, top 27,081, spares included | risk_slice-signoff-9; mqr_top-signoff-8 |
| Spare cells | every register within 30 um of an island, >= 2% of cell area | slice 32 islands, 512 cells, 2.08%, farthest register 18.7 um; top 57 islands, 912 cells, 2.92%, 22.8 um | own-checks-8 |
| Mutants caught | >= 85% of 30, >= 70% of 20 in control | slice 86.7% / 85%, top 93.3% / 90% | bench-access-1 |
| DRC | no violation | 0 at both levels; slice on three draws (75 of 220 windows), top on five (747 of 1,440) | risk_slice-signoff-9; mqr_top-signoff-8; drc-draws-5 |
| WRITE_WINDOW | 3 to 6 | 6 | doc/plan.rst |

Open:

- Legs of one key one cycle apart, closer than the requirements' same-key
  spacing of two cycles, cost the slice a cycle each. At the end of a
  message such a chain moves the header by a cycle for each leg after the
  first, so a chain of four adds three cycles. A registered `leg_ready`
  cannot see the next key, and the bench's timed headers include no such
  chain (`doc/interface.rst`, section Latency and throughput).
- The header limit under contention rests on the dispatcher's rules, the
  bench's cases and about 950 probe messages (bench-repairs-2), not on a
  proof for every stream. The record-access bound of 17 wait states and a
  fill's wait of at most 23 cycles are derivations in the plan.
- The slice's sign-off averages its power over the whole bench run; only
  the top's configuration has the workload's traffic window.
- The metal-only stage never uses spare flops or clock gates yet, and its
  patch generator moves at most one pin of an old cone. Its trial ran on
  release 2.0's top (eco-metal-only-1, eco-metal-only-2) and runs at commit
  4dc03c2. Spare mapping was last run on a real patch in eco-metal-only-1.
- Sign-off's DRC deck runs on a drawn fifth of each die's 10 um windows.
  The slice's layout is release 2.0's, whose three draws checked 75 of
  its 220 windows (69 of 107 with logic, drc-draws-3). Release 2.2's top
  passed five draws, 747 of its 1,440 windows (415 of 692 with logic,
  drc-draws-5). The windows that no draw reached have not been checked.
- Slice mutants 13 and 18 survive again: release 2.2's dispatcher keeps
  every slice's write window at three held entries or fewer, so no stream
  through this top reaches the entries that they change (risk_slice-signoff-9).
  Slice mutant 23 survives; the write window was proved unable to overflow
  under it (window-proof-1). Top survivors 18, 23 and 95 are release 1.0's, and
  106 is equivalent (bench-access-1). Two slice and two top
  survivors are caught only by the bench probe, which sign-off's bench
  cannot include.
- SRAM timing and power rest on the kit's typical-only SRAM model.

Release 2.1 is commit 76a399e. Release 2.0 (commit 4dc03c2), 1.1 (commit
7294746) and 1.0 (commit 7025a70) are rebuilt from their release commits;
`doc/release.rst` gives the commands and their verdicts.

RTL freeze
----------

The slice's RTL and the library's clock-gate and SRAM wrappers stay as
locked. The top's RTL changed for the two repairs of release 2.1 and the
two of release 2.2, each with its failing test in the bench
(bench-repairs-1, bench-repairs-2). A later RTL change needs a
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
through sign-off on release 2.2, builds the slice through placement (with
its spare islands) with its equivalence proof, layout check and early
sign-off, and synthesizes the top for its early sign-off. The three parts
share no file and run side by side. `.ci/run` from a clean clone with an
empty HOME took 15.5 minutes at commit 2053224, with nothing else running,
within the requirements' aim of 20 minutes.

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
