ifndef SIM_MK
SIM_MK := 1

# TOP-LEVEL TESTBENCH
SIM_DIR := build/sim
SIM_THREADS := 4
SIM_PERIOD_NS := 1.0343
SEED ?= 1

SIM_RTL := rtl/mqr_pkg.sv rtl/slice/risk_slice_pkg.sv $(wildcard rtl/lib/*.sv) \
  rtl/slice/risk_slice_intake.sv rtl/slice/risk_slice_arbiter.sv rtl/slice/risk_slice_window.sv \
  rtl/slice/risk_slice_check.sv rtl/slice/risk_slice.sv $(wildcard rtl/top/*.sv)
# The gate probe reaches inside the design, which the sign-off bench may not do, so
# only these targets compile it.
SIM_PROBE := tb/mqr_gate_probe.sv
SIM_SOURCES := $(SIM_RTL) $(wildcard tb/models/*.sv) model/mqr_ref_pkg.sv tb/mqr_tb.sv $(SIM_PROBE)

# RUNS
# A run is named after its test and seeded with SEED unless it has plusargs of its own.
SIM_RUNS := workload latency same_key rejects ahb resets messages short idle spec_cases mixed mixed_2
RUN ?= $(SIM_RUNS)
SIM_ARGS_mixed_2 := +test=mixed +seed=2 +halts=1
sim_args = $(or $(SIM_ARGS_$(1)),+test=$(1) +seed=$(SEED))

# The resets run starts the design from random state in both simulators.
SIM_POPPY_resets := --two-state=random:$(SEED) --two-state-module mqr_top
SIM_VERILATOR_resets := +verilator+rand+reset+2

POPPY_SIM = $(POPPY) sim $(SIM_SOURCES) --top mqr_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/cache

# A run passes when the simulator exits 0 and the bench ends on BENCH PASS. The idle run
# also needs the probe's line that every gated clock stopped and restarted.
define sim_verdict
status=$$?; grep -E '^(MISMATCH|BENCH|FIGURE|GATES)' $(1) | tail -8; \
if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $(1) || ! grep -q '^BENCH PASS$$' $(1) \
  || { [ $(2) = idle ] && ! grep -q '^GATES PASS' $(1); }; then \
  echo "bench: $(2) failed (log $(1))"; fail=1; fi;
endef

.PHONY: bench bench-verilator bench-gate-faults

bench:
	@mkdir -p $(SIM_DIR)
	@fail=0; \
	$(foreach run,$(RUN),echo "bench: $(run)"; \
	  $(POPPY_SIM) $(SIM_POPPY_$(run)) $(call sim_args,$(run)) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$(run).log 2>&1; \
	  $(call sim_verdict,$(SIM_DIR)/$(run).log,$(run))) \
	exit $$fail

$(SIM_DIR)/verilator/mqr_tb: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --top-module mqr_tb -j $(SIM_THREADS) -Mdir $(SIM_DIR)/verilator -o mqr_tb $(SIM_SOURCES) \
	  > $(SIM_DIR)/verilator/build.log 2>&1 || { grep %Error $(SIM_DIR)/verilator/build.log | head -20; exit 1; }

bench-verilator: $(SIM_DIR)/verilator/mqr_tb
	@fail=0; \
	$(foreach run,$(RUN),echo "bench: $(run)"; \
	  /usr/bin/time -f "bench: $(run) took %e s" $(SIM_DIR)/verilator/mqr_tb +verilator+seed+1 $(call sim_args,$(run)) \
	    $(SIM_VERILATOR_$(run)) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$(run).verilator.log 2>&1; \
	  $(call sim_verdict,$(SIM_DIR)/$(run).verilator.log,$(run)) \
	  grep 'took' $(SIM_DIR)/$(run).verilator.log;) \
	exit $$fail

# GATE FAULTS
# Each idle run either removes the first edge that a gate asks for once traffic resumes, or
# holds a gate open through the idle window. A fault counts as caught only when the bench
# fails on a mismatch printed after the fault, and never on its watchdog.
GATE_CUTS := u_band.gate_enable[0] u_packer.gate_enable u_egress.gate_enable u_dispatch.gate_enable u_ring.gate_enable
GATE_HOLDS := u_band.gate_enable[2] u_reject_merge.gate_enable

bench-gate-faults:
	@mkdir -p $(SIM_DIR)/gate_faults
	@fail=0; \
	for fault in $(addprefix cut:,$(GATE_CUTS)) $(addprefix hold:,$(GATE_HOLDS)); do \
	  kind=$${fault%%:*}; gate=$${fault#*:}; log=$(SIM_DIR)/gate_faults/$$kind.$$(echo $$gate | tr -d '[]').log; \
	  $(POPPY_SIM) +test=idle +seed=$(SEED) +gate_$$kind=$$gate +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  applied=$$(grep -n -m1 '^GATE \(CUT\|HOLD\) ' $$log | cut -d: -f1); \
	  first=$$(grep -n -m1 '^MISMATCH' $$log | cut -d: -f1); \
	  if grep -q '^BENCH FAIL' $$log && [ -n "$$applied" ] && [ -n "$$first" ] && [ $$first -gt $$applied ] \
	      && ! grep -q '^MISMATCH.* watchdog: ' $$log; then \
	    echo "bench: $$kind $$gate caught: $$(sed -n $${first}p $$log | cut -c1-200)"; \
	  else \
	    echo "bench: $$kind $$gate not caught (log $$log)"; fail=1; \
	  fi; \
	done; \
	exit $$fail

endif
