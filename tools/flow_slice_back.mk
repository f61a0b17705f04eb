# The root Makefile includes tools.mk and flow_slice.mk ahead of this file.

# The clock tree and later stages time SS for setup and FF for hold.
SLICE_BACK_ENV = $(SLICE_ENV) SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" TYPICAL_LIB_FILES="$(TYPICAL_LIBS)" ROUTE_THREADS=$(ROUTE_THREADS)
SLICE_VIEWS := $(SLICE_BUILD)/views

# Detailed routing alone takes more threads than the other steps.
ROUTE_THREADS := 6

# $(call slice_back_step,SCRIPT,LOG)
define slice_back_step
	mkdir -p $(SLICE_BUILD)/reports
	@$(SLICE_BACK_ENV) $(LAYPNR_RUN) $(1) > $(SLICE_BUILD)/$(2).log 2>&1 || { tail -40 $(SLICE_BUILD)/$(2).log; exit 1; }
endef

# SCAN CHAINS
$(SLICE_BUILD)/7_stitch.odb: $(SLICE_BUILD)/6_place.odb flow/risk_slice/stitch.tcl $(SLICE_COMMON)
	$(call slice_back_step,flow/risk_slice/stitch.tcl,7_stitch)

# CLOCK TREE
$(SLICE_BUILD)/8_cts.odb: $(SLICE_BUILD)/7_stitch.odb flow/risk_slice/cts.tcl flow/common/power.tcl $(SLICE_COMMON)
	$(call slice_back_step,flow/risk_slice/cts.tcl,8_cts)

# ROUTING
# The routing step also writes the clock latency that the top's tree allows for.
$(SLICE_BUILD)/final.def $(SLICE_BUILD)/reports/10_route.latency.rpt &: $(SLICE_BUILD)/8_cts.odb flow/risk_slice/route.tcl flow/common/power.tcl $(SLICE_COMMON)
	$(call slice_back_step,flow/risk_slice/route.tcl,10_route)

# HAND-OFF VIEWS
# Each corner's Liberty is written in a session of its own.
$(SLICE_VIEWS)/risk_slice_ss.lib $(SLICE_VIEWS)/risk_slice.lef $(SLICE_VIEWS)/risk_slice.v &: \
    $(SLICE_BUILD)/final.def flow/risk_slice/views.tcl $(SLICE_COMMON)
	mkdir -p $(SLICE_VIEWS)
	@VIEW_CORNER=ss $(SLICE_BACK_ENV) $(LAYPNR_RUN) flow/risk_slice/views.tcl > $(SLICE_VIEWS)/views_ss.log 2>&1 \
	  || { tail -40 $(SLICE_VIEWS)/views_ss.log; exit 1; }

$(SLICE_VIEWS)/risk_slice_ff.lib: $(SLICE_BUILD)/final.def flow/risk_slice/views.tcl $(SLICE_COMMON)
	mkdir -p $(SLICE_VIEWS)
	@VIEW_CORNER=ff $(SLICE_BACK_ENV) $(LAYPNR_RUN) flow/risk_slice/views.tcl > $(SLICE_VIEWS)/views_ff.log 2>&1 \
	  || { tail -40 $(SLICE_VIEWS)/views_ff.log; exit 1; }

$(SLICE_VIEWS)/risk_slice_tt.lib: $(SLICE_BUILD)/final.def flow/risk_slice/views.tcl $(SLICE_COMMON)
	mkdir -p $(SLICE_VIEWS)
	@VIEW_CORNER=tt $(SLICE_BACK_ENV) $(LAYPNR_RUN) flow/risk_slice/views.tcl > $(SLICE_VIEWS)/views_tt.log 2>&1 \
	  || { tail -40 $(SLICE_VIEWS)/views_tt.log; exit 1; }

# GDS
# KLayout streams the DEF and merges the kit's cell layouts.
KLAYOUT := klayout
CELL_GDS := $(foreach vt,$(ASAP7_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/final.gds $(SLICE_BUILD)/reports/final.png &: $(SLICE_BUILD)/final.def flow/risk_slice/gds.py
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=risk_slice GDS_DEF=$(SLICE_BUILD)/final.def \
	  GDS_OUT=$(SLICE_BUILD)/final.gds GDS_IMAGE=$(SLICE_BUILD)/reports/final.png \
	  GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" GDS_CELLS="$(CELL_GDS)" \
	  $(KLAYOUT) -zz -r flow/risk_slice/gds.py > $(SLICE_BUILD)/gds.log 2>&1 || { tail -20 $(SLICE_BUILD)/gds.log; exit 1; }

.PHONY: slice-stitch slice-cts slice-route slice-views slice-gds
slice-stitch: $(SLICE_BUILD)/7_stitch.odb
slice-cts: $(SLICE_BUILD)/8_cts.odb
slice-route: $(SLICE_BUILD)/final.def
slice-views: $(SLICE_VIEWS)/risk_slice_ss.lib $(SLICE_VIEWS)/risk_slice_tt.lib $(SLICE_VIEWS)/risk_slice_ff.lib
slice-gds: $(SLICE_BUILD)/final.gds

# Any script on the slice's settings with both corners' libraries named.
.PHONY: slice-back-run
slice-back-run:
	@test -n "$(SCRIPT)" || { echo "give SCRIPT=file.tcl"; exit 2; }
	$(SLICE_BACK_ENV) $(LAYPNR_RUN) $(SCRIPT)

# RUN RECORD PICTURE
# A small copy of the routed picture, for the record under runs/.
runs/risk_slice.png: $(SLICE_BUILD)/reports/final.png
	magick $< -resize 700x -colors 32 -strip PNG8:$@

.PHONY: slice-record-picture
slice-record-picture: runs/risk_slice.png
