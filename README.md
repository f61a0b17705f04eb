pahang-mqr
==========

pahang-mqr is the mass-quote encoder and pre-trade risk engine of a trading
NIC. The host writes full quote tables one leg per beat. Each leg that differs
from what was last sent is checked against the collar, clip and position
limits of its instrument, held in SRAM, and the legs that pass leave for the
100GbE MAC as 32-byte repeating-group entries of one message. Fills from the
execution-report parser update positions through the same read-check-write
pipeline, and limits load over AHB-Lite. A write to CONTROL.HALT stops
quoting within three clock edges.

The design is built in ASAP7 at 966.8 MHz as two levels: the top `mqr_top` and
four copies of the hardened partition `risk_slice`, with 26 SRAMs in all.

![Routed top level of release 2.0, its spare-cell islands in red](runs/mqr_top_spares.png)

Status
------

Release 2.0 is the head (`doc/release.rst`). It is the next base: release
1.1's function, the trading halt, folded into `rtl/`, `tb/` and `model/`,
and both levels rebuilt from RTL by the released scripts with islands of
spare cells for later metal-only changes (32 in each slice, 57 at the top).
Ports, pins, pin order, outlines and budgets are release 1.1's: release
1.1's abstracts, built again from its commit, equal release 2.0's
(pins-2v0-1v1). Both levels have SIGNOFF PASS with their figures recorded
(risk_slice-signoff-7, mqr_top-signoff-6) and again with the release bars
(`doc/release.rst`), and every own check passes, the spare inventory among them
(own-checks-6). `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of 756d384 into an empty folder gave the same verdicts, own checks
and layouts in one command (make-signoff-3). A metal-only ECO was tried
once on release 2.0's top in a scratch folder: five spares used, 20 nets rerouted, frozen with the base
layers kept and equivalence against the trial RTL passing
(eco-metal-only-1). With the patch generator's one-pin rewire the same
change moved one pin, used no spare and rerouted two nets
(eco-metal-only-2).

The table is for release 2.0: the slice's layout is that of commit 7ea4dc2, the
top's that of commit 0da5225 (later commits change only comments of the flow, the
checks and the ECO tools).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS with 5% OCV | 1.0343 ns, slack >= 0 | slice +70.3 ps, top +78.2 ps (sign-off, extracted); release 1.1: +70.9 and +12.0 ps | risk_slice-signoff-7; mqr_top-signoff-6 |
| Hold at FF | slack >= 0 | slice +5.4 ps, top +9.3 ps (sign-off) | risk_slice-signoff-7; mqr_top-signoff-6 |
| Flat setup and hold across both levels | slack >= 0 at every slice copy, both modes, SS and FF | no negative slack; boundary hold >= 39.4 ps at FF | own-checks-6 |
| Slice port budgets against flat timing | every group within its budget | all within; leg requests 192.1 to 230.3 ps against 345 ps | own-checks-6 |
| Skew across the hierarchy | <= 100 ps | 31.3 ps at SS, 34.2 ps at FF (clk) | own-checks-6 |
| Sustained throughput | >= 0.85 legs a cycle | 0.893 | bench workload, in mqr_top-signoff-6 |
| Decision latency | <= 12 cycles | 11 | bench latency, in mqr_top-signoff-6 |
| Header latency, egress idle | <= 15 cycles | 13 (15 under status-slot contention, reported apart) | bench latency, in mqr_top-signoff-6 |
| Halt bound | <= 3 clk edges after the write | 2 | bench spec_cases and mixed, in mqr_top-signoff-6 |
| Halted acceptance | 2 in 3 cycles, as specified | 0.667 legs a cycle | bench rejects, in mqr_top-signoff-6 |
| Idle standard-cell power | <= 15% of workload | 3.27% (1.574 mW against 48.157 mW over the workload's traffic window, TT); release 1.1 on the same window 3.48% | own-checks-6 |
| Static IR drop | 3% (2.4% top + 0.6% slice) | top 1.13%, slice 0.49%, 1.62% in all | mqr_top-signoff-6; risk_slice-signoff-7; own-checks-6 |
| SLVT share | <= 35% a level | slice 2.68%, top 4.96% | own-checks-6 |
| Slice starting utilization | 52% | 51.9% | own-checks-6 |
| Top aspect | about 1.6:1 | 1.60 (473.4 x 295.9 um) | own-checks-6 |
| Channels between slices | <= 12 um | 10.2 um | own-checks-6 |
| Die area | slice <= 20,400 um2, top <= 140,500 um2 | 20,342.4 and 140,093.9 um2 | risk_slice-signoff-7; mqr_top-signoff-6 |
| Pins, pin order, outline | release 1.1's | equal at both levels (LEF abstracts) | pins-2v0-1v1 |
| Cells, synthesis | about 102,000 in all | slice 17,296, top 15,695, all levels 84,841 (sign-off's count) | risk_slice-signoff-7; mqr_top-signoff-6 |
| Cells, placed | | slice 20,895, top 23,505, spares included | risk_slice-signoff-7; mqr_top-signoff-6 |
| Spare cells | every register within 30 um of an island, >= 2% of cell area | slice 32 islands, 512 cells, 2.08%, farthest register 18.7 um; top 57 islands, 912 cells, 3.41%, 22.9 um | own-checks-6 |
| Mutants caught | >= 85% of 30, >= 70% of 20 in control | slice 93.3% / 85%, top 93.3% / 95% | risk_slice-signoff-7; mqr_top-signoff-6 |
| DRC | no violation | 0 at both levels; slice on three draws (75 of 220 windows), top on five (766 of 1,440) | risk_slice-signoff-7; mqr_top-signoff-6; drc-draws-3 |
| WRITE_WINDOW | 3 to 6 | 6 | doc/plan.rst |

Open:

- The slice's sign-off averages its power over the whole bench run; only
  the top's configuration has the workload's traffic window.
- The metal-only stage never uses spare flops or clock gates yet, and its
  patch generator moves at most one pin of an old cone. The trial now needs
  no spare, so spare mapping was last run on a real patch in
  eco-metal-only-1 (eco-metal-only-2).
- Sign-off's DRC deck runs on a drawn fifth of each die's 10 um windows.
  On release 2.0 the slice passed three draws, 75 of its 220 windows (69
  of 107 with logic), and the top five, 766 of its 1,440 windows (418 of
  690 with logic, drc-draws-3). The windows that no draw reached have not
  been checked.
- Slice mutant 23 survives the bench; the write window was proved unable
  to overflow under it (window-proof-1). Top survivors 18, 23 and 93 are
  release 1.0's. Two slice and two top survivors are caught only by the
  bench probe, which sign-off's bench cannot include.
- SRAM timing and power rest on the kit's typical-only SRAM model.

Releases 1.1 (commit 7294746) and 1.0 (commit 7025a70) are rebuilt from
their release commits; `doc/release.rst` gives the commands and their
verdicts.

RTL freeze
----------

The RTL is release 1.1's and stays as locked. A later RTL change needs a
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
through sign-off on release 2.0, builds the slice through placement (with
its spare islands) with its equivalence proof, layout check and early
sign-off, and synthesizes the top for its early sign-off. The three parts
share no file and run side by side. `.ci/run` from a clean clone with an
empty HOME took 17.9 minutes at commit 812a5ac, beside a sign-off run
on eight threads, and 18.0 minutes at commit 53e5967 beside layout runs,
within the requirements' aim of 20 minutes. Run one after another, the
three parts had taken 25 minutes.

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
