# pahang-mqr build

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include tools/sim.mk
include tools/flow_slice.mk
include tools/flow_slice_back.mk
include tools/flow_top.mk
include tools/flow_top_back.mk
include tools/own_checks.mk
include tools/views.mk
include tools/eco.mk
include mk/model.mk

.PHONY: ci ci-signoff signoff signoff-slice signoff-top clean

# CONTINUOUS INTEGRATION
# Lock, design rules and the testbench through sign-off; the slice through
# placement with its proof, layout check and early sign-off; the top's
# synthesized netlist through the early sign-off.
ci: tools-present
	$(MAKE) ci-signoff
	$(MAKE) slice-ci
	$(MAKE) top-early
	@echo "ci: every check passed"

ci-signoff:
	$(SIGNOFF) run signoff/mqr_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-ci

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, the
# slice first, then the project's own checks across both levels.
signoff: tools-present
	$(MAKE) slice-ci
	$(MAKE) slice-stitch slice-cts slice-route slice-views slice-gds
	$(MAKE) signoff-slice
	$(MAKE) top-place top-stitch top-cts top-route top-gds
	$(MAKE) signoff-top
	$(MAKE) own-checks

# SIGNOFF_FLAGS adds to both runs, for example --release for the release
# bars or --record to renew the record.
SIGNOFF_FLAGS ?=

signoff-slice:
	$(SIGNOFF) run signoff/risk_slice.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/risk_slice

signoff-top:
	$(SIGNOFF) run signoff/mqr_top.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/mqr_top

clean:
	rm -rf build/*
