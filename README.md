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

![Routed top level](runs/mqr_top.png)

Status
------

Both levels are **signed off**: `risk_slice` has SIGNOFF PASS
(risk_slice-signoff-6) and `mqr_top` has SIGNOFF PASS with the slice's
report in place (mqr_top-signoff-5). The release runs (`signoff run --release`) of both
levels give SIGNOFF PASS with the release bars, every main figure within its
record. Every own check passes on
these layouts (own-checks-4), the comparison of flat timing with the slice's
port budgets included. Release 1.0 (`doc/release.rst`) is made from them.
A whole `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
commit dd7e1b0 (the design of 7025a70) into an empty build folder built
both levels, gave SIGNOFF PASS with the release bars at both, and passed
every own check, as one command (make-signoff-1); its layouts equal the
signed-off ones (DEF and netlists byte for byte, GDS by layout comparison).
Every figure below comes from the design at commit 7025a70 (the top's
slice-input registers held over their pins); the slice's layout is that of
commit 75430cf, unchanged since. The bench gained a write-window phase
afterwards (commit 4048efa); its checks were run again on both levels
(bench-window-1).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS with 5% OCV | 1.0343 ns, slack >= 0 | slice +70.9 ps, top +29.8 ps (sign-off, extracted) | risk_slice-signoff-6; mqr_top-signoff-5 |
| Hold at FF | slack >= 0 | slice +11.5 ps, top +8.8 ps (sign-off) | risk_slice-signoff-6; mqr_top-signoff-5 |
| Flat setup and hold across both levels | slack >= 0 at every slice copy, both modes, SS and FF | no negative slack; boundary hold >= 56.7 ps at FF | own-checks-4 (make own-flat-timing) |
| Slice port budgets against flat timing | every group within its budget | all within; leg requests 210.1 to 251.4 ps against 345 ps | own-checks-4 (make own-slice-budget) |
| Skew across the hierarchy | <= 100 ps | 33.2 ps at SS, 36.5 ps at FF (clk) | own-checks-4 (make own-clock-skew) |
| Sustained throughput | >= 0.85 legs a cycle | 0.893 | bench workload, seed 1, in sign-off |
| Decision latency | <= 12 cycles | 11 | bench latency, in sign-off |
| Header latency, egress idle | <= 15 cycles | 13 (15 under status-slot contention, reported apart) | bench latency, in sign-off |
| Idle standard-cell power | <= 15% of workload | 3.51% (1.659 mW against 47.226 mW, TT); 4.81% at SS; 18.9% before the clock gates | own-checks-4 (make own-idle-power) |
| Static IR drop | 3% (2.4% top + 0.6% slice) | top 1.17%, slice 0.41%, 1.58% in all | mqr_top-signoff-5; risk_slice-signoff-6; own-checks-4 |
| SLVT share | <= 35% a level | slice 2.91%, top 2.79% | own-checks-4 (make own-slvt) |
| Slice starting utilization | 52% | 51.9% | own-checks-4 (make own-targets) |
| Top aspect | about 1.6:1 | 1.60 (473.4 x 295.9 um) | own-checks-4 |
| Channels between slices | <= 12 um | 10.2 um | own-checks-4 |
| Die area | slice <= 20,400 um2, top <= 140,500 um2 | 20,342.4 and 140,093.9 um2 | risk_slice-signoff-6; mqr_top-signoff-5 |
| Cells, synthesis | about 102,000 in all | slice 17,296, top 15,717, all levels 84,863 (sign-off's count) | risk_slice-signoff-6; mqr_top-signoff-5 |
| Cells, placed | | slice 20,412, top 23,342, all levels 104,990 | risk_slice-signoff-6; mqr_top-signoff-5 |
| Mutants caught | >= 85% of 30, >= 70% of 20 in control | slice 93.3% / 85%, top 93.3% / 95% | bench-window-1 (86.7% / 85% for the slice before that phase, risk_slice-signoff-6) |
| WRITE_WINDOW | 3 to 6 | 6 | doc/plan.rst |

Open:

- Slice mutant 23 survives the bench. It lets a request in a cycle early
  while a fill sits in check 1 and the write window is full. Unbounded
  proofs (`make model-window-proof`) show that the window cannot overflow
  under it, as in the design, so it only moves the cycle of a grant, which
  the bench does not time (window-proof-1). Two slice and two top survivors are caught only
  by the bench probe, which sign-off's bench cannot include; slice mutants
  30 and 90 and top mutant 93 are argued equivalent in their run records.
- SRAM timing and power rest on the kit's typical-only SRAM model.

RTL freeze
----------

The RTL is frozen at commit fa2bbe0. A later RTL change needs a reason from a
report, a review or a failing test, recorded with the change. CI runs
coverage and the mutant check from this point on.

Layout
------

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `mqr_pkg.sv`, wrappers in `lib/`, the slice in `slice/`, the top in `top/` |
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

It checks the locked limits, the design rules and every testbench run through
sign-off, builds the slice through placement with its equivalence proof,
layout check and early sign-off, and synthesizes the top for its early
sign-off.

`make signoff` builds both levels and runs both sign-offs and the own
checks; `SIGNOFF_FLAGS=--release` on its command line passes the release
bars to both sign-off runs (the release runs of 1.0 were made with the
`signoff run` command directly). Other targets: `make bench` (every testbench run in the simulator, with the
clock-gate probe), `make bench-gate-faults`, `make views` (the hand-off
views of both levels) and `make views-check`, `make own-checks`,
`make model` (the protocol models, outside CI), `make model-window`
(bounded covers of the slice's write window, outside CI), `make
model-window-proof` (proofs that the slice's write window cannot overflow,
outside CI), `make slice-place`,
`make slice-route slice-views slice-gds`, `make top-place`.
