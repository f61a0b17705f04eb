include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk
include $(dir $(lastword $(MAKEFILE_LIST)))sim.mk

OWN_DIR := build/own_checks
OWN_CASES := tests/cases/own_checks
OWN_THREADS := 4
STA_RUN = sta -threads 1 -no_init -no_splash -exit
YOSYS ?= yosys

# INPUTS
# The checks read finished databases and never start a flow step, so a
# missing input fails them rather than rebuilding it.
OWN_TOP_NETLIST ?= build/mqr_top/final.v
OWN_SLICE_NETLIST ?= build/risk_slice/final.v
OWN_TOP_SPEF ?= build/mqr_top/final.spef
OWN_SLICE_SPEF ?= build/risk_slice/final.spef
OWN_TOP_DEF ?= build/mqr_top/final.def
OWN_SLICE_START_ODB ?= build/risk_slice/4_scan.odb
OWN_SLICE_LEF ?= build/risk_slice/views/risk_slice.lef
OWN_TOP_REPORT ?= build/signoff/mqr_top/report.json
OWN_TOP_NAME ?= mqr_top
OWN_SLICE_REPORT ?= build/signoff/risk_slice/report.json
OWN_SDC ?= constraints/mqr_top.sdc
OWN_RTL ?= $(SIM_RTL)
OWN_RTL_PKG ?= rtl/mqr_pkg.sv
OWN_BENCH ?= model/mqr_ref_pkg.sv tb/mqr_tb.sv
OWN_SLICES := u_slice0 u_slice1 u_slice2 u_slice3

OWN_LIBS_ss := $(SLOW_LIBS)
OWN_LIBS_ff := $(FAST_LIBS)
OWN_LIBS_tt := $(call asap7_libs,TT) $(SRAM_LIBS)

OWN_FLAT_ENV = TOP_NETLIST=$(OWN_TOP_NETLIST) SLICE_NETLIST=$(OWN_SLICE_NETLIST) \
  TOP_SPEF=$(OWN_TOP_SPEF) SLICE_SPEF=$(OWN_SLICE_SPEF) SLICE_INSTANCES="$(OWN_SLICES)"

# Lines of a check's log that the make output shows.
OWN_SHOWN := ^(FIGURE|PASS$$|FAIL$$|[a-z_]+: )

# $(call own_sessions,SCRIPT,NAME,SDC,RUNS): one timer session for each
# MODE_CORNER of RUNS, four side by side, each on one thread.
define own_sessions
	@mkdir -p $(OWN_DIR)
	@pids=""; for run in $(4); do \
	  mode=$${run%_*}; corner=$${run#*_}; \
	  case $$corner in ss) libs="$(OWN_LIBS_ss)";; ff) libs="$(OWN_LIBS_ff)";; *) libs="$(OWN_LIBS_tt)";; esac; \
	  $(OWN_FLAT_ENV) SDC=$(3) MODE=$$mode CORNER=$$corner TIMING_LIBS="$$libs" \
	    $(STA_RUN) $(1) > $(OWN_DIR)/$(2)_$$run.log 2>&1 & pids="$$pids $$!"; \
	done; fail=0; for pid in $$pids; do wait $$pid || fail=1; done; \
	for run in $(4); do grep -E '$(OWN_SHOWN)' $(OWN_DIR)/$(2)_$$run.log; done; \
	if [ $$fail -ne 0 ]; then echo "$(2): failed, see $(OWN_DIR)/$(2)_*.log"; exit 1; fi
endef

OWN_RUNS := func_ss func_ff shift_ss shift_ff

# $(call own_expect,LOG,STATUS,PATTERN): the run ended with STATUS and its
# log holds PATTERN, or the bad case was not refused as it must be.
define own_expect
	if [ $$status -ne $(2) ] || ! grep -Eq '$(3)' $(1); then \
	  grep -E '$(OWN_SHOWN)' $(1) | head -20; \
	  echo "bad case $(1): exit $$status, expected $(2) with '$(3)'"; exit 1; fi; \
	echo "bad case $(1): exit $$status, `grep -E -m1 '$(3)' $(1)`"
endef

.PHONY: own-checks own-checks-bad own-flat-timing own-clock-skew own-reset-x own-scan-shift \
  own-targets own-slvt own-idle-power own-idle-power-ss own-ir-sum own-slice-budget own-slice-alone

# ALL CHECKS
# Every check runs, whatever an earlier one gave, and the target fails if
# any failed.
OWN_CHECKS := own-flat-timing own-clock-skew own-slice-budget own-reset-x own-scan-shift own-targets own-slvt own-idle-power own-ir-sum

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks: all passed"

# FLAT TIMING AND SKEW
own-flat-timing:
	$(call own_sessions,scripts/flat_timing.tcl,flat_timing,$(OWN_SDC),$(OWN_RUNS))

own-clock-skew:
	$(call own_sessions,scripts/clock_skew.tcl,clock_skew,$(OWN_SDC),$(OWN_RUNS))

# SLICE PORT BUDGETS
# What the top takes at each slice pin in flat timing, and the slice's own
# slack for each port group under its constraints, read alone.
OWN_SLICE_SDC ?= constraints/risk_slice.sdc
OWN_SLICE_CONFIG ?= signoff/risk_slice.toml

own-slice-budget:
	@mkdir -p $(OWN_DIR)/budget
	$(call own_sessions,scripts/slice_budget.tcl,budget/flat,$(OWN_SDC),$(OWN_RUNS))
	@python3 scripts/budget_compare.py --config $(OWN_SLICE_CONFIG) \
	  $(foreach run,$(OWN_RUNS),$(OWN_DIR)/budget/flat_$(run).log) > $(OWN_DIR)/budget/compare.log 2>&1; \
	  status=$$?; cat $(OWN_DIR)/budget/compare.log; exit $$status

own-slice-alone: export BUDGET_LEVEL := slice
own-slice-alone:
	@mkdir -p $(OWN_DIR)/budget
	$(call own_sessions,scripts/slice_budget.tcl,budget/slice,$(OWN_SLICE_SDC),$(OWN_RUNS))

# FOUR-STATE RESET RUN
OWN_RESET_X = $(POPPY) sim $(OWN_RTL) $(wildcard tb/models/*.sv) scripts/reset_x_tb.sv --timescale 1ns/1ps \
  --threads $(OWN_THREADS) --build-threads $(OWN_THREADS) --cache $(OWN_DIR)/poppy_cache

own-reset-x:
	@mkdir -p $(OWN_DIR)
	@$(OWN_RESET_X) --top reset_x_tb > $(OWN_DIR)/reset_x.log 2>&1; status=$$?; \
	  grep -E '^(UNKNOWN|FIGURE|PASS$$|FAIL$$)' $(OWN_DIR)/reset_x.log | head -20; \
	  if [ $$status -ne 0 ] || [ "`grep -E '^(PASS|FAIL)$$' $(OWN_DIR)/reset_x.log`" != PASS ]; then \
	    echo "reset_x: failed (exit $$status), see $(OWN_DIR)/reset_x.log"; exit 1; fi

# NETLIST SIMULATION
# Cell models come from the slow Liberty files, without delays. The clock
# gate's model is the testbench's, and fill and tap cells are empty.
OWN_CELLS := $(OWN_DIR)/cells
OWN_NETLIST_SIM = $(POPPY) sim $(OWN_CELLS)/cells.v $(OWN_CELLS)/physical.v tb/models/ICGx1_ASAP7_75t_R.sv \
  tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv --timescale 1ns/1ps -nospecify \
  --threads $(OWN_THREADS) --build-threads $(OWN_THREADS) --cache $(OWN_DIR)/poppy_cache

.PHONY: own-cells
own-cells:
	@mkdir -p $(OWN_CELLS)
	@for file in $(OWN_TOP_NETLIST) $(OWN_SLICE_NETLIST); do \
	  test -f $$file || { echo "$$file not found"; exit 1; }; done
	@rm -f $(OWN_CELLS)/*.lib; for lib in $(filter-out $(SRAM_LIBS),$(SLOW_LIBS)); do \
	  case $$lib in *.gz) zcat $$lib > $(OWN_CELLS)/`basename $$lib .gz`;; *) cp $$lib $(OWN_CELLS)/;; esac; done
	@$(YOSYS) -q -p "$(foreach lib,$(notdir $(patsubst %.gz,%,$(filter-out $(SRAM_LIBS),$(SLOW_LIBS)))),read_liberty -ignore_miss_func $(OWN_CELLS)/$(lib);) write_verilog -noattr $(OWN_CELLS)/cells.v" \
	  > $(OWN_CELLS)/yosys.log 2>&1 || { tail -5 $(OWN_CELLS)/yosys.log; exit 1; }
	@grep -ohE '^\s*(FILLER|TAPCELL|DECAP)\w*' $(OWN_TOP_NETLIST) $(OWN_SLICE_NETLIST) | sort -u \
	  | awk '{print "module " $$1 "; endmodule"}' > $(OWN_CELLS)/physical.v

# SCAN SHIFT
own-scan-shift: own-cells
	@$(OWN_NETLIST_SIM) $(OWN_RTL_PKG) $(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST) scripts/scan_shift_tb.sv --top scan_shift_tb \
	  +cycles=3000 > $(OWN_DIR)/scan_shift.sim.log 2>&1 || { tail -20 $(OWN_DIR)/scan_shift.sim.log; exit 1; }
	@python3 scripts/scan_shift.py $(OWN_DIR)/scan_shift.sim.log --netlist mqr_top=$(OWN_TOP_NETLIST) \
	  --netlist risk_slice=$(OWN_SLICE_NETLIST)*$(words $(OWN_SLICES)) > $(OWN_DIR)/scan_shift.log 2>&1; \
	  status=$$?; grep -E '$(OWN_SHOWN)' $(OWN_DIR)/scan_shift.log; exit $$status

# FLOORPLAN TARGETS
# The slice is judged at its scan stage, the last before placement adds
# cells. OpenROAD reads the router's databases only as DEF.
OWN_TARGET_LEFS = TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)"
OWN_SLICE_TARGETS = $(OWN_TARGET_LEFS) ADDITIONAL_LEFS="$(SRAM_LEFS)" TARGET_LEVEL=slice \
  TARGET_DEF=$(OWN_DIR)/slice_start.def UTILIZATION=0.52 UTILIZATION_MARGIN=0.01
OWN_TOP_TARGETS = $(OWN_TARGET_LEFS) ADDITIONAL_LEFS="$(SRAM_LEFS) $(OWN_SLICE_LEF)" TARGET_LEVEL=top \
  TARGET_DEF=$(OWN_TOP_DEF) ASPECT=1.6 ASPECT_MARGIN=0.05 SLICE=risk_slice CHANNEL_MAX=12.0 \
  PIN_SIDES="west {leg_* fill_* rej_*} east {mac_*} north {H* clk rst_n fab_clk fab_rst_n scan_*}"

.PHONY: own-slice-start
own-slice-start:
	@mkdir -p $(OWN_DIR)
	@test -f $(OWN_SLICE_START_ODB) || { echo "$(OWN_SLICE_START_ODB) not found"; exit 1; }
	@printf 'read_db %s\nwrite_def %s\n' $(OWN_SLICE_START_ODB) $(OWN_DIR)/slice_start.def > $(OWN_DIR)/slice_start.tcl
	@$(LAYPNR_RUN) $(OWN_DIR)/slice_start.tcl > $(OWN_DIR)/slice_start.log 2>&1 || { tail -5 $(OWN_DIR)/slice_start.log; exit 1; }

own-targets: own-slice-start
	@$(OWN_SLICE_TARGETS) $(OPENROAD_RUN) scripts/check_targets.tcl > $(OWN_DIR)/targets_slice.log 2>&1; \
	  slice=$$?; grep -E '$(OWN_SHOWN)' $(OWN_DIR)/targets_slice.log; \
	  $(OWN_TOP_TARGETS) $(OPENROAD_RUN) scripts/check_targets.tcl > $(OWN_DIR)/targets_top.log 2>&1; \
	  top=$$?; grep -E '$(OWN_SHOWN)' $(OWN_DIR)/targets_top.log; \
	  [ $$slice -eq 0 ] && [ $$top -eq 0 ]

# SLVT SHARE
own-slvt:
	@python3 scripts/slvt_share.py --level risk_slice=$(OWN_SLICE_NETLIST) --level mqr_top=$(OWN_TOP_NETLIST) \
	  --macro fakeram_256x128 --macro fakeram_256x64 --macro risk_slice

# IDLE POWER
# The bench's idle run is simulated twice on the netlists: the first finds
# where the idle window starts, the second records activity from there on.
# The workload is simulated twice as well. The first run is judged and prints
# its traffic window, from the first leg taken to the last status word or MAC
# beat out. The second records activity from the window's start and is
# stopped by the simulator's time-out at its end, so bring-up, the wait after
# the CONTROL write and the drain are left out, as in sign-off's power.
# The simulator escapes $ and . in instance names, which OpenSTA's SAIF
# reader would keep as part of the name, so the backslashes are taken out.
OWN_BENCH_SIM = $(OWN_NETLIST_SIM) $(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST) $(OWN_BENCH) \
  --top mqr_tb +seed=1 +period_ns=$(SIM_PERIOD_NS)
OWN_SAIF_NAMES := s/\\\$$/$$/g; s/\\\././g

# $(call own_activity,NAME,EXTRA): idle activity of one bench set-up
define own_activity
	@$(OWN_BENCH_SIM) $(2) +test=idle > $(OWN_DIR)/$(1)_idle.sim.log 2>&1 \
	  || { tail -20 $(OWN_DIR)/$(1)_idle.sim.log; exit 1; }
	@start=`sed -n 's/^FIGURE idle_start_ns //p' $(OWN_DIR)/$(1)_idle.sim.log`; \
	  test -n "$$start" || { echo "idle run: no idle_start_ns"; exit 1; }; \
	  ticks=`awk -v ns=$$start 'BEGIN { printf "%d", ns * 1000 }'`; \
	  $(OWN_BENCH_SIM) $(2) +test=idle --activity $(OWN_DIR)/$(1)_idle.raw.saif --activity-scope mqr_tb.dut \
	    --activity-from $$ticks > $(OWN_DIR)/$(1)_idle.sim.log 2>&1 || { tail -20 $(OWN_DIR)/$(1)_idle.sim.log; exit 1; }
	@grep -q '^BENCH PASS$$' $(OWN_DIR)/$(1)_idle.sim.log || { echo "idle run failed on the netlist"; exit 1; }
	@sed '$(OWN_SAIF_NAMES)' $(OWN_DIR)/$(1)_idle.raw.saif > $(OWN_DIR)/$(1)_idle.saif
endef

# $(call own_traffic_window,LOG): the window's ends as printed (start, end, in
# ns) and in simulator ticks (from, to), or a failure
define own_traffic_window
start=`sed -n 's/^FIGURE traffic_start_ns //p' $(1)`; end=`sed -n 's/^FIGURE traffic_end_ns //p' $(1)`; \
  ticks=`awk -v start="$$start" -v end="$$end" -v number='^[0-9]+([.][0-9]+)?$$' \
    'BEGIN { if (start !~ number || end !~ number || end + 0 <= start + 0) exit 1; printf "%.0f %.0f", start * 1000, end * 1000 }'` \
  || { echo "workload run: no traffic window in $(1) (start '$$start', end '$$end')"; exit 1; }; \
  from=$${ticks% *}; to=$${ticks#* }
endef

# The recording run takes about a quarter of an hour on the netlists, so the
# activity is kept until a netlist or the bench changes.
OWN_WORKLOAD_INPUTS = $(OWN_TOP_NETLIST) $(OWN_SLICE_NETLIST) $(OWN_BENCH) $(wildcard tb/models/*.sv)
OWN_TRAFFIC := $(OWN_DIR)/workload_traffic
OWN_WORKLOAD_ENV = WORKLOAD_ACTIVITY=$(OWN_TRAFFIC).saif WORKLOAD_FROM_NS=$$start WORKLOAD_TO_NS=$$end

$(OWN_TRAFFIC).saif: own-cells
	@if [ -f $@ ] && [ -z "`find $(OWN_WORKLOAD_INPUTS) -newer $@`" ]; then echo "workload activity is up to date"; else \
	  rm -f $@; \
	  $(OWN_BENCH_SIM) +test=workload > $(OWN_DIR)/workload.sim.log 2>&1 || { tail -20 $(OWN_DIR)/workload.sim.log; exit 1; }; \
	  grep -q '^BENCH PASS$$' $(OWN_DIR)/workload.sim.log || { echo "workload run failed on the netlist"; exit 1; }; \
	  $(call own_traffic_window,$(OWN_DIR)/workload.sim.log); \
	  $(OWN_BENCH_SIM) +test=workload --activity $(OWN_TRAFFIC).raw.saif --activity-scope mqr_tb.dut --activity-from $$from \
	    -timeout $$to --status $(OWN_TRAFFIC).status --status-ended > $(OWN_TRAFFIC).sim.log 2>&1; \
	  if [ "`sed -n 2p $(OWN_TRAFFIC).status`" != "timeout $$to" ] || grep -q '^MISMATCH' $(OWN_TRAFFIC).sim.log \
	      || ! grep -qx "FIGURE traffic_start_ns $$start" $(OWN_TRAFFIC).sim.log; then \
	    tail -20 $(OWN_TRAFFIC).sim.log; echo "workload run: the recording run did not follow the first to $$end ns"; exit 1; fi; \
	  sed '$(OWN_SAIF_NAMES)' $(OWN_TRAFFIC).raw.saif > $@; fi

.PHONY: $(OWN_TRAFFIC).saif

own-idle-power: $(OWN_TRAFFIC).saif
	$(call own_activity,own,)
	@$(call own_traffic_window,$(OWN_DIR)/workload.sim.log); \
	  IDLE_ACTIVITY=$(OWN_DIR)/own_idle.saif $(OWN_WORKLOAD_ENV) ACTIVITY_SCOPE=mqr_tb/dut \
	  $(OWN_FLAT_ENV) SDC=$(OWN_SDC) MODE=func CORNER=tt TIMING_LIBS="$(OWN_LIBS_tt)" \
	  sta -threads $(OWN_THREADS) -no_init -no_splash -exit scripts/idle_power.tcl > $(OWN_DIR)/idle_power.log 2>&1; \
	  status=$$?; grep -E '$(OWN_SHOWN)' $(OWN_DIR)/idle_power.log; exit $$status

# The same figure at the slow corner, for reference only: the limit is
# judged at the typical corner.
own-idle-power-ss: $(OWN_TRAFFIC).saif
	$(call own_activity,own,)
	@$(call own_traffic_window,$(OWN_DIR)/workload.sim.log); \
	  IDLE_ACTIVITY=$(OWN_DIR)/own_idle.saif $(OWN_WORKLOAD_ENV) ACTIVITY_SCOPE=mqr_tb/dut \
	  $(OWN_FLAT_ENV) SDC=$(OWN_SDC) MODE=func CORNER=ss TIMING_LIBS="$(OWN_LIBS_ss)" \
	  sta -threads $(OWN_THREADS) -no_init -no_splash -exit scripts/idle_power.tcl > $(OWN_DIR)/idle_power_ss.log 2>&1; \
	  status=$$?; grep -E '$(OWN_SHOWN)' $(OWN_DIR)/idle_power_ss.log; exit $$status

# IR DROP OF BOTH LEVELS
own-ir-sum:
	@python3 scripts/ir_sum.py --level $(OWN_TOP_NAME)=$(OWN_TOP_REPORT) --level risk_slice=$(OWN_SLICE_REPORT)

# BAD CASES
# Each check is run once on a bad input and once on a missing one, and must
# refuse both: with exit 1 where it measured a fault, 2 where it could not run.
OWN_BAD := $(OWN_DIR)/bad

.PHONY: own-bad-flat own-bad-reset-x own-bad-scan own-bad-targets own-bad-python own-bad-idle own-bad-window \
  own-bad-budget

own-checks-bad: own-bad-flat own-bad-reset-x own-bad-scan own-bad-targets own-bad-python own-bad-idle own-bad-window \
  own-bad-budget
	@echo "own checks: every bad case was refused"

own-bad-flat:
	@mkdir -p $(OWN_BAD)
	@$(OWN_FLAT_ENV) SDC=$(OWN_CASES)/slow_slice.sdc MODE=func CORNER=ss TIMING_LIBS="$(OWN_LIBS_ss)" \
	  sta -threads 2 -no_init -no_splash -exit scripts/flat_timing.tcl > $(OWN_BAD)/flat_timing.log 2>&1 & flat=$$!; \
	  $(OWN_FLAT_ENV) SDC=$(OWN_CASES)/slow_slice.sdc MODE=func CORNER=ss TIMING_LIBS="$(OWN_LIBS_ss)" \
	  sta -threads 2 -no_init -no_splash -exit scripts/clock_skew.tcl > $(OWN_BAD)/clock_skew.log 2>&1 & skew=$$!; \
	  wait $$flat; status=$$?; $(call own_expect,$(OWN_BAD)/flat_timing.log,1,flat_setup_(wns|in|out)_ps.* -); \
	  wait $$skew; status=$$?; $(call own_expect,$(OWN_BAD)/clock_skew.log,1,spreads .* over its registers)
	@$(OWN_FLAT_ENV) TOP_SPEF=$(OWN_BAD)/missing.spef SDC=$(OWN_SDC) MODE=func CORNER=ss TIMING_LIBS="$(OWN_LIBS_ss)" \
	  $(STA_RUN) scripts/flat_timing.tcl > $(OWN_BAD)/flat_missing.log 2>&1; status=$$?; \
	  $(call own_expect,$(OWN_BAD)/flat_missing.log,2,missing.spef not found)

# The slice's constraints with 1.5 ns more on dsp_valid than the slice can
# take, the flat budget run with a missing parasitics file, and the slice's
# configuration with a reset budget of 250 ps, under what the top takes.
own-bad-budget:
	@mkdir -p $(OWN_BAD)
	@{ cat $(OWN_SLICE_SDC); echo 'set_input_delay {*}$$outside -max 1500.0 -add_delay [get_ports dsp_valid]'; } \
	  > $(OWN_BAD)/slice_late_leg.sdc
	@BUDGET_LEVEL=slice $(OWN_FLAT_ENV) SDC=$(OWN_BAD)/slice_late_leg.sdc MODE=func CORNER=ss TIMING_LIBS="$(OWN_LIBS_ss)" \
	  $(STA_RUN) scripts/slice_budget.tcl > $(OWN_BAD)/slice_alone.log 2>&1; status=$$?; \
	  $(call own_expect,$(OWN_BAD)/slice_alone.log,1,slice_alone_ps_dsp_in_func_ss setup -)
	@$(OWN_FLAT_ENV) TOP_SPEF=$(OWN_BAD)/missing.spef SDC=$(OWN_SDC) MODE=func CORNER=ss TIMING_LIBS="$(OWN_LIBS_ss)" \
	  $(STA_RUN) scripts/slice_budget.tcl > $(OWN_BAD)/slice_budget_missing.log 2>&1; status=$$?; \
	  $(call own_expect,$(OWN_BAD)/slice_budget_missing.log,2,missing.spef not found)
	@sed 's/^input_ns = \[0.01, 0.43\]/input_ns = [0.01, 0.25]/' $(OWN_SLICE_CONFIG) > $(OWN_BAD)/slice_short_reset.toml
	@python3 scripts/budget_compare.py --config $(OWN_BAD)/slice_short_reset.toml \
	  $(foreach run,$(OWN_RUNS),$(OWN_DIR)/budget/flat_$(run).log) > $(OWN_BAD)/budget_compare.log 2>&1; \
	  status=$$?; $(call own_expect,$(OWN_BAD)/budget_compare.log,1,reset input in func arrives at .* past its budget of 250.0 ps)

own-bad-reset-x:
	@mkdir -p $(OWN_BAD)
	@$(OWN_RESET_X) $(OWN_CASES)/reset_x_stuck.sv --top reset_x_tb --top reset_x_stuck > $(OWN_BAD)/reset_x.log 2>&1; \
	  status=$$?; $(call own_expect,$(OWN_BAD)/reset_x.log,1,^UNKNOWN mac_eop)

own-bad-scan: own-cells
	@mkdir -p $(OWN_BAD)
	@sed -f $(OWN_CASES)/scan_break.sed $(OWN_SLICE_NETLIST) > $(OWN_BAD)/slice_broken.v
	@$(OWN_NETLIST_SIM) $(OWN_RTL_PKG) $(OWN_BAD)/slice_broken.v $(OWN_TOP_NETLIST) scripts/scan_shift_tb.sv --top scan_shift_tb \
	  +cycles=3000 > $(OWN_BAD)/scan_shift.sim.log 2>&1 || { tail -20 $(OWN_BAD)/scan_shift.sim.log; exit 1; }
	@python3 scripts/scan_shift.py $(OWN_BAD)/scan_shift.sim.log --netlist mqr_top=$(OWN_TOP_NETLIST) \
	  --netlist risk_slice=$(OWN_BAD)/slice_broken.v*$(words $(OWN_SLICES)) > $(OWN_BAD)/scan_shift.log 2>&1; \
	  status=$$?; $(call own_expect,$(OWN_BAD)/scan_shift.log,1,does not flush)
	@head -100 $(OWN_BAD)/scan_shift.sim.log > $(OWN_BAD)/scan_cut.sim.log; \
	  python3 scripts/scan_shift.py $(OWN_BAD)/scan_cut.sim.log --netlist mqr_top=$(OWN_TOP_NETLIST) \
	  > $(OWN_BAD)/scan_cut.log 2>&1; status=$$?; $(call own_expect,$(OWN_BAD)/scan_cut.log,2,did not run to its end)

own-bad-targets: own-slice-start
	@mkdir -p $(OWN_BAD)
	@$(OWN_SLICE_TARGETS) TARGET_EDIT=$(OWN_CASES)/targets_bad_slice.tcl $(OPENROAD_RUN) scripts/check_targets.tcl \
	  > $(OWN_BAD)/targets_slice.log 2>&1; status=$$?; \
	  $(call own_expect,$(OWN_BAD)/targets_slice.log,1,slice_start_utilization .* outside)
	@$(OWN_TOP_TARGETS) TARGET_EDIT=$(OWN_CASES)/targets_bad_top.tcl $(OPENROAD_RUN) scripts/check_targets.tcl \
	  > $(OWN_BAD)/targets_top.log 2>&1; status=$$?; \
	  $(call own_expect,$(OWN_BAD)/targets_top.log,1,top_aspect .* outside); \
	  $(call own_expect,$(OWN_BAD)/targets_top.log,1,channel_um_u_slice1_u_slice2 .* outside); \
	  $(call own_expect,$(OWN_BAD)/targets_top.log,1,mac_sop .* off the east edge)
	@$(OWN_TOP_TARGETS) TARGET_DEF=$(OWN_BAD)/missing.def $(OPENROAD_RUN) scripts/check_targets.tcl \
	  > $(OWN_BAD)/targets_missing.log 2>&1; status=$$?; \
	  $(call own_expect,$(OWN_BAD)/targets_missing.log,2,missing.def not found)

own-bad-python:
	@mkdir -p $(OWN_BAD)
	@python3 scripts/slvt_share.py --level risk_slice=$(OWN_CASES)/slvt_heavy.v > $(OWN_BAD)/slvt.log 2>&1; \
	  status=$$?; $(call own_expect,$(OWN_BAD)/slvt.log,1,over 35)
	@python3 scripts/slvt_share.py --level mqr_top=$(OWN_CASES)/slvt_heavy.v > $(OWN_BAD)/slvt_module.log 2>&1; \
	  status=$$?; $(call own_expect,$(OWN_BAD)/slvt_module.log,2,has no module mqr_top)
	@python3 scripts/ir_sum.py --level mqr_top=$(OWN_CASES)/ir_top.json --level risk_slice=$(OWN_CASES)/ir_slice.json \
	  > $(OWN_BAD)/ir_sum.log 2>&1; status=$$?; $(call own_expect,$(OWN_BAD)/ir_sum.log,1,over 3.0%)
	@python3 scripts/ir_sum.py --level mqr_top=$(OWN_CASES)/ir_slice.json > $(OWN_BAD)/ir_name.log 2>&1; \
	  status=$$?; $(call own_expect,$(OWN_BAD)/ir_name.log,2,is the report of)

# The idle run with every slice's root clock gate forced open.
own-bad-idle: $(OWN_TRAFFIC).saif
	@mkdir -p $(OWN_BAD)
	$(call own_activity,bad/gates_open,$(OWN_CASES)/idle_gates_open.sv --top idle_gates_open)
	@$(call own_traffic_window,$(OWN_DIR)/workload.sim.log); \
	  IDLE_ACTIVITY=$(OWN_DIR)/bad/gates_open_idle.saif $(OWN_WORKLOAD_ENV) \
	  ACTIVITY_SCOPE=mqr_tb/dut $(OWN_FLAT_ENV) SDC=$(OWN_SDC) MODE=func CORNER=tt TIMING_LIBS="$(OWN_LIBS_tt)" \
	  sta -threads $(OWN_THREADS) -no_init -no_splash -exit scripts/idle_power.tcl > $(OWN_BAD)/idle_power.log 2>&1; \
	  status=$$?; $(call own_expect,$(OWN_BAD)/idle_power.log,1,idle .* of the workload)

# The workload run's log without its end figure and with the two ends
# swapped, and activity ten times as long as the window.
own-bad-window: $(OWN_TRAFFIC).saif
	@mkdir -p $(OWN_BAD)
	@grep -v '^FIGURE traffic_end_ns ' $(OWN_DIR)/workload.sim.log > $(OWN_BAD)/workload_no_end.sim.log
	@($(call own_traffic_window,$(OWN_BAD)/workload_no_end.sim.log)) > $(OWN_BAD)/window_no_end.log 2>&1; \
	  status=$$?; $(call own_expect,$(OWN_BAD)/window_no_end.log,1,no traffic window)
	@sed -e 's/^FIGURE traffic_start_ns /FIGURE traffic_first_ns /; s/^FIGURE traffic_end_ns /FIGURE traffic_start_ns /' \
	  -e 's/^FIGURE traffic_first_ns /FIGURE traffic_end_ns /' $(OWN_DIR)/workload.sim.log > $(OWN_BAD)/workload_swapped.sim.log
	@($(call own_traffic_window,$(OWN_BAD)/workload_swapped.sim.log)) > $(OWN_BAD)/window_swapped.log 2>&1; \
	  status=$$?; $(call own_expect,$(OWN_BAD)/window_swapped.log,1,no traffic window)
	@sed 's/^(DURATION \([0-9]*\))/(DURATION \10)/' $(OWN_TRAFFIC).saif > $(OWN_BAD)/workload_long.saif
	@$(call own_traffic_window,$(OWN_DIR)/workload.sim.log); \
	  IDLE_ACTIVITY=$(OWN_TRAFFIC).saif WORKLOAD_ACTIVITY=$(OWN_BAD)/workload_long.saif WORKLOAD_FROM_NS=$$start \
	  WORKLOAD_TO_NS=$$end ACTIVITY_SCOPE=mqr_tb/dut $(OWN_FLAT_ENV) SDC=$(OWN_SDC) MODE=func CORNER=tt \
	  TIMING_LIBS="$(OWN_LIBS_tt)" sta -threads $(OWN_THREADS) -no_init -no_splash -exit scripts/idle_power.tcl \
	  > $(OWN_BAD)/window_long.log 2>&1; status=$$?; $(call own_expect,$(OWN_BAD)/window_long.log,2,covers .* not the window)
