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

The design is **not signed off**. The slice has SIGNOFF PASS at its level
(risk_slice-signoff-5). The top's last whole sign-off run
(mqr_top-signoff-3) passed 28 checks and failed `levels` alone, because the
slice's own run ended while the top's was under way; `levels` passes in a run
of its own, and a fresh whole run of the top was not finished when these
figures were taken. Every own check passes (own-checks-2). `signoff/pending`
is empty. The slice also passed its release run (`signoff run --release`,
SIGNOFF PASS with the release bars); the top's release run and release 1.0
have not been made. The table gives each target with its
measured figure and the run that made it (records under `runs/`); every figure
below comes from the design at commit 250837b, whose later commits change
documents, records and own-check scripts only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS with 5% OCV | 1.0343 ns, slack >= 0 | slice +84.9 ps, top +76.7 ps (sign-off, extracted) | risk_slice-signoff-5; mqr_top-signoff-3 |
| Hold at FF | slack >= 0 | slice +7.7 ps, top +7.7 ps (sign-off) | risk_slice-signoff-5; mqr_top-signoff-3 |
| Flat setup and hold across both levels | slack >= 0 at every slice copy, both modes, SS and FF | no negative slack; boundary hold >= 39.9 ps at FF | own-checks-2 (make own-flat-timing) |
| Skew across the hierarchy | <= 100 ps | 30.0 ps at SS, 39.1 ps at FF (clk) | own-checks-2 (make own-clock-skew) |
| Sustained throughput | >= 0.85 legs a cycle | 0.893 | bench workload, seed 1, in sign-off |
| Decision latency | <= 12 cycles | 11 | bench latency, in sign-off |
| Header latency, egress idle | <= 15 cycles | 13 (15 under status-slot contention, reported apart) | bench latency, in sign-off |
| Idle standard-cell power | <= 15% of workload | 3.26% (1.546 mW against 47.416 mW, TT); 18.9% before the clock gates | own-checks-2 (make own-idle-power) |
| Static IR drop | 3% (2.4% top + 0.6% slice) | top 1.17%, slice 0.50%, 1.66% in all | mqr_top-signoff-3 (power and ir alone); risk_slice-signoff-5; own-checks-2 |
| SLVT share | <= 35% a level | slice 2.6%, top 4.7% | own-checks-2 (make own-slvt) |
| Slice starting utilization | 52% | 51.9% | own-checks-2 (make own-targets) |
| Top aspect | about 1.6:1 | 1.60 (473.4 x 295.9 um) | own-checks-2 |
| Channels between slices | <= 12 um | 10.2 um | own-checks-2 |
| Die area | slice <= 20,400 um2, top <= 140,500 um2 | 20,342.4 and 140,093.9 um2 | risk_slice-signoff-5; mqr_top-signoff-3 |
| Cells, synthesis | about 102,000 in all | slice 17,296, top 15,669, all levels 84,853 | risk_slice-signoff-5; mqr_top-signoff-3 |
| Cells, placed | | slice 20,461, top 22,544, all levels 104,388 | risk_slice-signoff-5; mqr_top-signoff-3 |
| Mutants caught | >= 85% of 30, >= 70% of 20 in control | slice 86.7% / 85%, top 93.3% / 95% | risk_slice-signoff-5; mqr_top-signoff-3 |
| WRITE_WINDOW | 3 to 6 | 6 | doc/plan.rst |

Open:

- The top's whole sign-off must be run once more with the slice's report in
  place from its start, for SIGNOFF PASS; then `signoff run --release` at the
  top, and release 1.0.
- On the final top the slice's reset input arrives 38 ps past its budget
  (flat timing passes); the budget is to be widened or the top's reset path
  held to it.
- `make signoff` from a clean checkout has not been run since the clock gates
  and the new budgets; these figures come from the runs named.
- The survivors that only the bench probe catches (gates held open) count
  as survivors in sign-off, whose bench may not reach inside the design.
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
| `doc/` | the plan, the interface specification, the design review and integration notes |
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
