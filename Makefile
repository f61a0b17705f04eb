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
include tools/eco.mk
include tools/views.mk
include mk/model.mk

.PHONY: ci ci-signoff signoff signoff-slice signoff-top signoff-eco own-checks-eco eco-frozen-except clean drc-windows

# CONTINUOUS INTEGRATION
# Lock, design rules and the testbench through sign-off on the design that
# ships (release 1.1, the patched RTL and bench); the slice through placement
# with its proof, layout check and early sign-off; the top's synthesized
# netlist through the early sign-off.
ci: tools-present
	$(MAKE) eco-rtl
	$(MAKE) ci-signoff
	$(MAKE) slice-ci
	$(MAKE) top-early
	@echo "ci: every check passed"

# Eight jobs: the bench's compile and the mutants' runs take most of CI's
# time, and eight of the machine's fifteen threads keep it near its aim of
# 20 minutes.
CI_JOBS := 8
ci-signoff:
	$(SIGNOFF) run signoff/mqr_top_eco.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-ci

# SIGN-OFF
# Every level from its sources to GDS: the slice, release 1.0's top as the
# ECO's start, and release 1.1's top by the ECO. The sign-off command runs on
# the slice and on release 1.1's top, then the own checks on release 1.1.
# Release 1.0's top stands from its release run; signoff-top repeats it.
signoff: tools-present
	$(MAKE) slice-ci
	$(MAKE) slice-stitch slice-cts slice-route slice-views slice-gds
	$(MAKE) signoff-slice
	$(MAKE) top-place top-stitch top-cts top-route top-gds
	$(MAKE) eco
	$(MAKE) signoff-eco
	$(MAKE) own-checks-eco

# SIGNOFF_FLAGS adds to both runs, for example --release for the release
# bars or --record to renew the record.
SIGNOFF_FLAGS ?=

signoff-slice:
	$(SIGNOFF) run signoff/risk_slice.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/risk_slice

signoff-top:
	$(SIGNOFF) run signoff/mqr_top.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/mqr_top

# The ECO variant's design names the patched RTL and bench, so they are
# made first.
signoff-eco: eco-rtl
	$(SIGNOFF) run signoff/mqr_top_eco.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/mqr_top_eco

# The own checks on release 1.1's top, with its RTL, bench and sign-off report.
own-checks-eco: eco-rtl
	$(MAKE) own-checks OWN_DIR=build/own_checks_eco OWN_TOP_NETLIST=$(ECO_BUILD)/final.v \
	  OWN_TOP_SPEF=$(ECO_BUILD)/final.spef OWN_TOP_DEF=$(ECO_BUILD)/final.def \
	  OWN_TOP_REPORT=build/signoff/mqr_top_eco/report.json OWN_TOP_NAME=mqr_top_eco OWN_RTL_PKG=$(ECO_SOURCE)/rtl/mqr_pkg.sv \
	  OWN_RTL="$(subst rtl/,$(ECO_SOURCE)/rtl/,$(SIM_RTL))" \
	  OWN_BENCH="$(ECO_SOURCE)/model/mqr_ref_pkg.sv $(ECO_SOURCE)/tb/mqr_tb.sv"

# The ECO's [frozen] exceptions, written again after a change of the ECO.
eco-frozen-except: $(ECO_BUILD)/final.def
	python3 eco/frozen_except.py $(ECO_BUILD)/reports/2_route.changes.rpt --out signoff/mqr_top_eco.frozen.toml

clean:
	rm -rf build/*

# DRC WINDOWS
# Which of the die's 10 um windows sign-off's drc draws checked, placed from
# the clipped layouts that each run leaves, and how many of the windows that
# hold logic they reached. DRC_RUNS names the runs' folders, DRC_GDS the
# layout they were drawn from.
DRC_RUNS ?= build/signoff/mqr_top_eco
DRC_GDS ?= $(ECO_BUILD)/final.gds
drc-windows:
	python3 scripts/drc_windows.py --gds $(DRC_GDS) $(DRC_RUNS)

# ECO PICTURE
# Release 1.1's top with the cells that the ECO added marked in red.
runs/mqr_top_eco.png: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.def eco/picture.py
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_GDS=$(ECO_BUILD)/final.gds \
	  PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_CHANGES=$(ECO_BUILD)/reports/2_route.changes.rpt \
	  PICTURE_OUT=$(ECO_BUILD)/reports/eco_marked.png klayout -zz -r eco/picture.py
	magick $(ECO_BUILD)/reports/eco_marked.png -resize 700x -colors 32 -strip PNG8:$@
