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

Both levels are **signed off at their own level**: `risk_slice` has SIGNOFF
PASS (risk_slice-signoff-6) and `mqr_top` has SIGNOFF PASS with the slice's
report in place (mqr_top-signoff-4). Release 1.0 (`doc/release.rst`) is made
from these layouts. The slice's release run (`signoff run --release`) gives
SIGNOFF PASS with the release bars; the top's release run has not been made. The own checks
pass but one (own-checks-3): the comparison of flat timing with the slice's
port budgets fails on the leg requests into `u_slice0`, which arrive 83 ps
past their budget (flat timing itself passes), so `make own-checks` and
therefore `make signoff` end with that failure. `signoff/pending` lists it.
The layouts of both levels were rebuilt from a clean checkout of the
committed files and came out identical to the signed-off ones (DEF, netlist,
parasitics and GDS geometry); a whole `make signoff` from a clean checkout
was not run. Every figure below comes from the design at commit 75430cf
(the reset budget of the slice widened); later commits change records,
documents and own-check scripts only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS with 5% OCV | 1.0343 ns, slack >= 0 | slice +70.9 ps, top +80.8 ps (sign-off, extracted) | risk_slice-signoff-6; mqr_top-signoff-4 |
| Hold at FF | slack >= 0 | slice +11.5 ps, top +5.3 ps (sign-off) | risk_slice-signoff-6; mqr_top-signoff-4 |
| Flat setup and hold across both levels | slack >= 0 at every slice copy, both modes, SS and FF | no negative slack; boundary hold >= 53.7 ps at FF | own-checks-3 (make own-flat-timing) |
| Slice port budgets against flat timing | every group within its budget | all but leg requests into u_slice0: 428.2 ps against 345 ps | own-checks-3 (make own-slice-budget), **fails** |
| Skew across the hierarchy | <= 100 ps | 36.9 ps at SS, 35.5 ps at FF (clk) | own-checks-3 (make own-clock-skew) |
| Sustained throughput | >= 0.85 legs a cycle | 0.893 | bench workload, seed 1, in sign-off |
| Decision latency | <= 12 cycles | 11 | bench latency, in sign-off |
| Header latency, egress idle | <= 15 cycles | 13 (15 under status-slot contention, reported apart) | bench latency, in sign-off |
| Idle standard-cell power | <= 15% of workload | 3.10% (1.459 mW against 47.005 mW, TT); 18.9% before the clock gates | own-checks-3 (make own-idle-power) |
| Static IR drop | 3% (2.4% top + 0.6% slice) | top 1.17%, slice 0.41%, 1.58% in all | mqr_top-signoff-4; risk_slice-signoff-6; own-checks-3 |
| SLVT share | <= 35% a level | slice 2.91%, top 4.23% | own-checks-3 (make own-slvt) |
| Slice starting utilization | 52% | 51.9% | own-checks-3 (make own-targets) |
| Top aspect | about 1.6:1 | 1.60 (473.4 x 295.9 um) | own-checks-3 |
| Channels between slices | <= 12 um | 10.2 um | own-checks-3 |
| Die area | slice <= 20,400 um2, top <= 140,500 um2 | 20,342.4 and 140,093.9 um2 | risk_slice-signoff-6; mqr_top-signoff-4 |
| Cells, synthesis | about 102,000 in all | slice 17,296, top 15,717, all levels 84,863 (sign-off's count) | risk_slice-signoff-6; mqr_top-signoff-4 |
| Cells, placed | | slice 20,412, top 23,671, all levels 105,319 | risk_slice-signoff-6; mqr_top-signoff-4 |
| Mutants caught | >= 85% of 30, >= 70% of 20 in control | slice 86.7% / 85%, top 93.3% / 95% | risk_slice-signoff-6; mqr_top-signoff-4 |
| WRITE_WINDOW | 3 to 6 | 6 | doc/plan.rst |

Open:

- The leg requests into `u_slice0` arrive 83 ps past their budget: their
  band register was placed over slice 1. The top's flow does not hold its
  side of the slice pins to the budgets (integration notes, Slice port
  budgets).
- The top's release run (`signoff run --release`) has not been made; it
  takes as long as a whole run (about 95 minutes).
- `make signoff` from a clean checkout into an empty build folder has not
  been run as one command; the layouts were rebuilt from a clean checkout
  and compared instead.
- Three slice mutants that act only with a fifth write-window entry
  survive; two slice and two top survivors are caught only by the bench
  probe, which sign-off's bench cannot include.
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

Other targets: `make bench` (every testbench run in the simulator, with the
clock-gate probe), `make bench-gate-faults`, `make views` (the hand-off
views of both levels) and `make views-check`, `make own-checks`,
`make model` (the protocol models, outside CI), `make slice-place`,
`make slice-route slice-views slice-gds`, `make top-place`.
