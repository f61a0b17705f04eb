MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16
RUMUR ?= rumur

MODEL_NAMES := mqr_messages mqr_pipeline

# Deadlock is each model's own liveness property. The checker's built-in
# test would flag the idle state that every run ends in.
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --colour off

.PHONY: model model-faults model-tools

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)
	@for name in $(MODEL_NAMES); do \
	  printf '%s: ' $$name; grep 'states,' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*//'; \
	done

$(MODEL_BUILD): | model-tools
	mkdir -p $@

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }

# MODEL RUNS
# A run passes only when the verifier exits 0 and reports no error.
$(MODEL_BUILD)/%.log: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.out 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.out; then \
	  grep -A3 'error trace for' $(MODEL_BUILD)/$*.out; grep -B1 -A1 'violated\|not hit' $(MODEL_BUILD)/$*.out; \
	  echo "model $*: FAILED (exit $$status), see $(MODEL_BUILD)/$*.out"; exit 1; \
	fi
	@mv $(MODEL_BUILD)/$*.out $@

# FAULT VARIANTS
# Each variant sets the model's FAULT constant and must fail with its message.
define model_fault
$(MODEL_BUILD)/$(1)_fault$(2).log: $(MODEL_DIR)/$(1).m | $(MODEL_BUILD)
	@test `grep -c '^  FAULT: 0;' $$<` -eq 1 || { echo "model $(1): no FAULT constant"; exit 1; }
	sed 's/^  FAULT: 0;/  FAULT: $(2);/' $$< > $(MODEL_BUILD)/$(1)_fault$(2).m
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1)_fault$(2).c $(MODEL_BUILD)/$(1)_fault$(2).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1)_fault$(2) $(MODEL_BUILD)/$(1)_fault$(2).c -lpthread
	@rm -f $$@
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1)_fault$(2) > $(MODEL_BUILD)/$(1)_fault$(2).out 2>&1 || status=$$$$?; \
	if [ $$$$status -ne 1 ] || ! grep -Eq '$(3)' $(MODEL_BUILD)/$(1)_fault$(2).out; then \
	  echo "model $(1) fault $(2): expected '$(3)', got exit $$$$status"; exit 1; \
	fi
	@mv $(MODEL_BUILD)/$(1)_fault$(2).out $$@
	@echo "model $(1) fault $(2): found as expected"

MODEL_FAULT_LOGS += $(MODEL_BUILD)/$(1)_fault$(2).log
endef

$(eval $(call model_fault,mqr_messages,1,acknowledge without a request|completed with another access.s result))
$(eval $(call model_fault,mqr_messages,2,completed with no access.s result))
$(eval $(call model_fault,mqr_messages,3,ERROR without a main reset))
$(eval $(call model_fault,mqr_messages,4,access issued from cleared payload flops))
$(eval $(call model_fault,mqr_pipeline,1,write window overflow))
$(eval $(call model_fault,mqr_pipeline,2,missed an earlier result of its key))
$(eval $(call model_fault,mqr_pipeline,3,pipeline and window drain. violated))

model-faults: $(MODEL_FAULT_LOGS)

# WRITE-WINDOW REACH
# Bounded covers of the slice's write-window occupancy from reset, under the
# input rules that the top keeps, for the design and for sign-off's slice
# mutant 23 (model/formal/window_reach.py). Outside CI: each takes 20 to 45
# minutes. Unreached within the depth is no proof.
WINDOW_DEPTH ?= 36

.PHONY: model-window
model-window:
	@command -v sby > /dev/null || { echo "model-window: sby not found"; exit 1; }
	python3 model/formal/window_reach.py --variant design --depth $(WINDOW_DEPTH) --out build/window_formal/design
	python3 model/formal/window_reach.py --variant m23 --depth $(WINDOW_DEPTH) --out build/window_formal/m23

# WRITE-WINDOW PROOF
# No overflow from reset, for the design and for sign-off's slice mutant 23, by
# k-induction with the window total as a strengthening invariant and without
# it, and by abc pdr. Covers show each total reached, and the planted fault of
# DR-3 must fail its base case on no_overflow (model/formal/window_proof.py).
# Outside CI: about twelve minutes, most of it in the covers.
WINDOW_PROOF_DEPTH ?= 12
WINDOW_TOTAL_DESIGN ?= 6
WINDOW_TOTAL_M23 ?= 7
WINDOW_PROOF_OUT ?= build/window_proof
WINDOW_PROOF := python3 model/formal/window_proof.py

.PHONY: model-window-proof
model-window-proof:
	@command -v sby > /dev/null || { echo "model-window-proof: sby not found"; exit 1; }
	$(WINDOW_PROOF) --variant design --total $(WINDOW_TOTAL_DESIGN) --depth $(WINDOW_PROOF_DEPTH) --out $(WINDOW_PROOF_OUT)/design
	$(WINDOW_PROOF) --variant m23 --total $(WINDOW_TOTAL_M23) --depth $(WINDOW_PROOF_DEPTH) --out $(WINDOW_PROOF_OUT)/m23
	$(WINDOW_PROOF) --variant design --without window_total --depth $(WINDOW_PROOF_DEPTH) --out $(WINDOW_PROOF_OUT)/design_plain
	$(WINDOW_PROOF) --variant m23 --without window_total --depth $(WINDOW_PROOF_DEPTH) --out $(WINDOW_PROOF_OUT)/m23_plain
	$(WINDOW_PROOF) --variant design --engine pdr --without window_total --out $(WINDOW_PROOF_OUT)/design_pdr
	$(WINDOW_PROOF) --variant m23 --engine pdr --without window_total --out $(WINDOW_PROOF_OUT)/m23_pdr
	$(WINDOW_PROOF) --variant design --mode cover --total $(WINDOW_TOTAL_DESIGN) --depth 20 --out $(WINDOW_PROOF_OUT)/design_cover
	$(WINDOW_PROOF) --variant m23 --mode cover --total $(WINDOW_TOTAL_M23) --depth 20 --out $(WINDOW_PROOF_OUT)/m23_cover
	@rm -rf $(WINDOW_PROOF_OUT)/no_reserve
	@status=0; $(WINDOW_PROOF) --variant no-reserve --without window_total --depth 24 --out $(WINDOW_PROOF_OUT)/no_reserve > /dev/null 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'basecase FAIL.*failed no_overflow' $(WINDOW_PROOF_OUT)/no_reserve/report.txt; then \
	  echo "model-window-proof: planted fault not found (exit $$status), see $(WINDOW_PROOF_OUT)/no_reserve"; exit 1; \
	fi
	@cat $(foreach run,design m23 design_plain m23_plain design_pdr m23_pdr design_cover m23_cover no_reserve,$(WINDOW_PROOF_OUT)/$(run)/report.txt)
