pahang-mqr
==========

pahang-mqr is the mass-quote encoder and pre-trade risk engine of a trading
NIC. The host writes full quote tables one leg per beat. Each leg that differs
from what was last sent is checked against the collar, clip and position
limits of its instrument, held in SRAM, and the legs that pass leave for the
100GbE MAC as 32-byte repeating-group entries of one message. Fills from the
execution-report parser update positions through the same read-check-write
pipeline, and limits load over AHB-Lite.

The design is built in ASAP7 at 966.8 MHz as two levels: the top `mqr_top` and
four copies of the hardened partition `risk_slice`, with 26 SRAMs in all.

![Routed top level of release 1.1, the ECO's cells in red](runs/mqr_top_eco.png)

Status
------

Release 1.1 is the current release (`doc/release.rst`). It adds the trading
halt (CONTROL.HALT at 0x10004) to release 1.0 as a functional ECO on the
routed top: release 1.0's RTL, constraints and flow are unchanged and still
build its layout, and the change is the patches and scripts in `eco/`.
Release 1.1's top (`signoff/mqr_top_eco.toml`) has SIGNOFF PASS with the
slice's report in place and a `[frozen]` check against release 1.0's top
(mqr_top_eco-signoff-1), and every own check passes on it (own-checks-5).
The slice is release 1.0's and keeps its SIGNOFF PASS (risk_slice-signoff-6)
and its release run. Release 1.0's top keeps its own (mqr_top-signoff-5).

The table is for release 1.1: the slice's figures come from its layout of
commit 75430cf, the top's from the ECO's layout at commit 1da7297.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS with 5% OCV | 1.0343 ns, slack >= 0 | slice +70.9 ps, top +12.0 ps (sign-off, extracted) | risk_slice-signoff-6; mqr_top_eco-signoff-1 |
| Hold at FF | slack >= 0 | slice +11.5 ps, top +12.9 ps (sign-off) | risk_slice-signoff-6; mqr_top_eco-signoff-1 |
| Flat setup and hold across both levels | slack >= 0 at every slice copy, both modes, SS and FF | no negative slack; boundary hold >= 56.8 ps at FF | own-checks-5 |
| Slice port budgets against flat timing | every group within its budget | all within; leg requests 210.0 to 251.5 ps against 345 ps | own-checks-5 |
| Skew across the hierarchy | <= 100 ps | 33.2 ps at SS, 36.5 ps at FF (clk) | own-checks-5 |
| Sustained throughput | >= 0.85 legs a cycle | 0.893 | bench workload, in mqr_top_eco-signoff-1 |
| Decision latency | <= 12 cycles | 11 | bench latency, in mqr_top_eco-signoff-1 |
| Header latency, egress idle | <= 15 cycles | 13 (15 under status-slot contention, reported apart) | bench latency, in mqr_top_eco-signoff-1 |
| Halt bound | <= 3 clk edges after the write (goal of the ECO) | 2 | bench spec_cases and mixed, in mqr_top_eco-signoff-1 |
| Halted acceptance | 2 in 3 cycles, as specified | 0.667 legs a cycle | bench rejects, in mqr_top_eco-signoff-1 |
| Idle standard-cell power | <= 15% of workload | 3.78% (1.672 mW against 44.248 mW, TT) | own-checks-5 |
| Static IR drop | 3% (2.4% top + 0.6% slice) | top 1.17%, slice 0.41%, 1.58% in all | mqr_top_eco-signoff-1; risk_slice-signoff-6; own-checks-5 |
| SLVT share | <= 35% a level | slice 2.91%, top 2.88% | own-checks-5 |
| Slice starting utilization | 52% | 51.9% | own-checks-5 |
| Top aspect | about 1.6:1 | 1.60 (473.4 x 295.9 um) | own-checks-5 |
| Channels between slices | <= 12 um | 10.2 um | own-checks-5 |
| Die area | slice <= 20,400 um2, top <= 140,500 um2 | 20,342.4 and 140,093.9 um2 | risk_slice-signoff-6; mqr_top_eco-signoff-1 |
| Cells, synthesis | about 102,000 in all | slice 17,296, top 15,769, all levels 84,915 (sign-off's count) | risk_slice-signoff-6; mqr_top_eco-signoff-1 |
| Cells, placed | | slice 20,412, top 23,705 | risk_slice-signoff-6; mqr_top_eco-signoff-1 |
| Size of the ECO | goals 800 added, 120 resized, 5 moved, 2,300 nets | 623 added, 77 resized, 1 moved, 1,850 nets rerouted, 260 swept | mqr_top_eco-signoff-1 |
| Mutants caught | >= 85% of 30, >= 70% of 20 in control | slice 93.3% / 85%, top 93.3% / 95% | bench-window-1; mqr_top_eco-signoff-1 |
| DRC | no violation | 0 at both levels on five draws of windows each | drc-draws-1; drc-draws-2 |
| WRITE_WINDOW | 3 to 6 | 6 | doc/plan.rst |

Open:

- Sign-off's DRC deck runs on a drawn fifth of each die's 10 um windows
  (288 of 1,440 at the top, 44 of 220 in the slice). Five draws at each
  level passed; together they checked 772 of the top's 1,440 windows (379
  of its 592 windows with logic) and 86 of the slice's 220 (74 of 95 with
  logic), and each further draw adds fewer new windows (drc-draws-2).
- Slice mutant 23 survives the bench. It lets a request in a cycle early
  while a fill sits in check 1 and the write window is full. Unbounded
  proofs (`make model-window-proof`) show that the window cannot overflow
  under it, as in the design, so it only moves the cycle of a grant, which
  the bench does not time (window-proof-1). Two slice and two top survivors
  are caught only by the bench probe, which sign-off's bench cannot include;
  slice mutants 30 and 90 and top mutant 93 are argued equivalent in their
  run records.
- SRAM timing and power rest on the kit's typical-only SRAM model.

A whole `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
commit ba811ec into an empty folder gave SIGNOFF PASS with the release bars
for `risk_slice` and release 1.1's top, every own check passing on release
1.1's top, and rebuilt release 1.0's top equal to the released one
(make-signoff-2). Its first attempt, from commit a0f51f4, stopped in the
ECO variant's sign-off on a missing make prerequisite, fixed in ba811ec.

Release 1.0 (commit 7025a70) is signed off at both levels with the release
bars, and a whole `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit dd7e1b0 passed (make-signoff-1); its figures are in
`doc/release.rst`.

RTL freeze
----------

The RTL is frozen at commit fa2bbe0. A later RTL change needs a reason from a
report, a review or a failing test, recorded with the change. CI runs
coverage and the mutant check from this point on.

Layout
------

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL of release 1.0: `mqr_pkg.sv`, wrappers in `lib/`, the slice in `slice/`, the top in `top/` |
| `eco/` | release 1.1: the RTL and bench patches, the functional patch generator, the ECO's edit and routing scripts, its design file and picture |
| `model/` | reference model (`mqr_ref_pkg.sv`) and protocol models (`murphi/`) |
| `tb/` | self-checking top-level testbench and simulation models of the SRAMs and clock gate |
| `constraints/` | SDC for each level, both modes selected by `SIGNOFF_MODE` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts for each level |
| `scripts/` | the project's own checks (layout targets, flat timing, skew, scan shift, SLVT share, IR sum) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, the design review, integration notes and release notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | everything specific to the tools used: make include, synthesis script, versions |

The tools, their versions and which one runs each step are in
`tools/README.rst`. The sign-off command `signoff` is a tool that the project
needs installed.

Building
--------

The test command, which CI runs:

    make ci

It patches the RTL and bench for release 1.1, checks the locked limits, the
design rules and every testbench run through sign-off on release 1.1, builds the slice through placement with its equivalence proof,
layout check and early sign-off, and synthesizes the top for its early
sign-off. The requirements aim CI at 20 minutes; it misses that by about
five. With the sign-off step on eight jobs, `.ci/run` from a clean clone
took 25 minutes on this machine at commit e593b55 beside a sign-off run on
four threads (20.4 of them in the sign-off step), and 25 minutes with
nothing beside it at commit 0852770 (20.7 in the sign-off step). Most of that is one chain: the mutation of the
netlist (7 minutes, beside the bench's own compile), the compile of the
mutated bench (8.5 minutes, on the four threads that the sign-off command
gives a compile) and the mutant runs (4 minutes). At four jobs, beside
heavier load, it took 33 minutes.

`make signoff` builds the slice, release 1.0's top and release 1.1's top by
the ECO (`make eco`), and runs the sign-off of the slice and of release
1.1 and the own checks on release 1.1; `make top-gds signoff-top` signs
off release 1.0's top again; `SIGNOFF_FLAGS=--release` on its command line passes the release
bars to both sign-off runs (the release runs of 1.0 were made with the
`signoff run` command directly). Other targets: `make bench` (every testbench run in the simulator, with the
clock-gate probe), `make bench-gate-faults`, `make views` (the hand-off
views of both levels) and `make views-check`, `make own-checks`,
`make model` (the protocol models, outside CI), `make model-window`
(bounded covers of the slice's write window, outside CI), `make
model-window-proof` (proofs that the slice's write window cannot overflow,
outside CI), `make slice-place`,
`make slice-route slice-views slice-gds`, `make top-place`.
