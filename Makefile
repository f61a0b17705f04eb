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
include mk/spares.mk

# The spare inventory of both levels is one of the own checks.
OWN_CHECKS += own-spares
own-checks-bad: own-spares-bad

.PHONY: ci ci-signoff signoff signoff-slice signoff-top top-layout clean drc-windows eco-frozen-except

# CONTINUOUS INTEGRATION
# Lock, design rules and the testbench through sign-off on the design that
# ships (release 2.3); the slice through placement with its proof, layout
# check and early sign-off; the top's synthesized netlist through the early
# sign-off. The three share no file, so they run side by side; each stops
# CI where it fails.
ci: tools-present
	$(MAKE) -j3 --output-sync=target ci-signoff slice-ci top-early
	@echo "ci: every check passed"

# Eight jobs: the bench's compile and the mutants' runs take most of CI's
# time. The flow steps beside it take four threads each for their first
# minutes, while the sign-off step compiles its bench on four.
CI_JOBS := 8
ci-signoff:
	$(SIGNOFF) run signoff/mqr_top.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-ci

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on both, then
# the own checks on the top. The slice's sign-off runs beside the top's
# layout, which needs only the slice's views; the top's sign-off reads the
# slice's report.
signoff: tools-present
	$(MAKE) slice-ci
	$(MAKE) slice-stitch slice-cts slice-route slice-views slice-gds
	$(MAKE) -j2 signoff-slice top-layout
	$(MAKE) signoff-top
	$(MAKE) own-checks

top-layout:
	$(MAKE) top-place top-stitch top-cts top-route top-gds

# SIGNOFF_FLAGS adds to both runs, for example --release for the release
# bars or --record to renew the record.
SIGNOFF_FLAGS ?=

signoff-slice:
	$(SIGNOFF) run signoff/risk_slice.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/risk_slice

signoff-top:
	$(SIGNOFF) run signoff/mqr_top.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/mqr_top

# An ECO's [frozen] exceptions, written from its change report.
ECO_FROZEN ?= $(ECO_BUILD)/frozen.toml
eco-frozen-except: $(ECO_BUILD)/final.def
	python3 eco/frozen_except.py $(ECO_BUILD)/reports/2_route.changes.rpt --out $(ECO_FROZEN)

clean:
	rm -rf build/*

# DRC WINDOWS
# Which of the die's 10 um windows sign-off's drc draws checked, placed from
# the clipped layouts that each run leaves, and how many of the windows that
# hold logic they reached. DRC_RUNS names the runs' folders, DRC_GDS the
# layout they were drawn from.
DRC_RUNS ?= build/signoff/mqr_top
DRC_GDS ?= $(TOP_BUILD)/final.gds
drc-windows:
	python3 scripts/drc_windows.py --gds $(DRC_GDS) $(DRC_RUNS)

# ECO PICTURE
# An ECO's top with the cells that it added marked in red, small enough for
# runs/ (ECO_PICTURE names the copy).
ECO_PICTURE ?= $(ECO_BUILD)/reports/eco_marked_small.png
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.def eco/picture.py
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_GDS=$(ECO_BUILD)/final.gds \
	  PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_CHANGES=$(ECO_BUILD)/reports/2_route.changes.rpt \
	  PICTURE_OUT=$(ECO_BUILD)/reports/eco_marked.png klayout -zz -r eco/picture.py
	magick $(ECO_BUILD)/reports/eco_marked.png -resize 700x -colors 32 -strip PNG8:$(ECO_PICTURE)

# SPARE PICTURES
# Each level's routed layout with its spare cells marked in red.
runs/%_spares.png: build/%/final.gds build/%/final.def build/%/spares.tsv eco/picture.py
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_GDS=build/$*/final.gds \
	  PICTURE_DEF=build/$*/final.def PICTURE_CELLS=build/$*/spares.tsv \
	  PICTURE_OUT=build/$*/reports/spares_marked.png klayout -zz -r eco/picture.py
	magick build/$*/reports/spares_marked.png -resize 700x -colors 32 -strip PNG8:$@

# ISLAND TABLES
# The integration notes include each level's island places, as the spare
# inventory writes them from the final DEF.
.PHONY: doc-spares
doc-spares: own-spares
	cp $(SPARE_DIR)/risk_slice_islands.rst doc/spares_risk_slice.rst
	cp $(SPARE_DIR)/mqr_top_islands.rst doc/spares_mqr_top.rst
