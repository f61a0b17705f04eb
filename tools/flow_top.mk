include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

TOP_BUILD := build/mqr_top
TOP_SDC := constraints/mqr_top.sdc
TOP_SETTINGS := flow/mqr_top/config.tcl
TOP_RTL := rtl/mqr_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) \
  $(sort $(wildcard rtl/slice/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/slice/*.sv))) \
  $(sort $(wildcard rtl/top/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))

# The slice's abstract from its own flow. Until that exists, a provisional
# view of the planned size can be named on make's command line.
SLICE_LEF ?= build/risk_slice/views/risk_slice.lef
SLICE_LIB_SLOW ?= build/risk_slice/views/risk_slice_ss.lib

TOP_ENV = DESIGN_NAME=mqr_top PLATFORM_DIR=$(PLATFORM_DIR) \
  RESULTS_DIR=$(TOP_BUILD) REPORTS_DIR=$(TOP_BUILD)/reports \
  SDC_FILE=$(TOP_SDC) FLOW_SETTINGS=$(TOP_SETTINGS) \
  LIB_FILES="$(SLOW_LIBS) $(SLICE_LIB_SLOW)" TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)" \
  ADDITIONAL_LEFS="$(SRAM_LEFS) $(SLICE_LEF)"

# $(call top_step,SCRIPT,LOG)
define top_step
	mkdir -p $(TOP_BUILD)/reports
	@$(TOP_ENV) $(LAYPNR_RUN) $(1) > $(TOP_BUILD)/$(2).log 2>&1 || { tail -40 $(TOP_BUILD)/$(2).log; exit 1; }
endef

TOP_COMMON := flow/common/stage.tcl flow/common/spares.tcl $(TOP_SDC) $(TOP_SETTINGS)

# SYNTHESIS
# risk_slice stays a black box, timed by the slice's slow view, so the top's
# synthesis waits for the slice's views and any target builds in one command
# from an empty folder.
$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(SLICE_LIB_SLOW) $(SLICE_LEF)
	mkdir -p $(TOP_BUILD)/synth
	@SIGNOFF_MODE=func $(GATESYN_RUN) $(TOP_BUILD)/synth/synth.run.json $(SYNTH_SCRIPT) \
	  -top mqr_top -files "$(TOP_RTL)" -blackboxes risk_slice -sdc $(TOP_SDC) -out $(TOP_BUILD)/synth \
	  -threads $(FLOW_THREADS) -libs "$(SLOW_LIBS) $(SLICE_LIB_SLOW)" \
	  -lefs "$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(SLICE_LEF)" -clock_gating 1 \
	  > $(TOP_BUILD)/synth/synth.log 2>&1 || { tail -30 $(TOP_BUILD)/synth/synth.log; exit 1; }
	cp $(TOP_BUILD)/synth/synth.v $@

# The early sign-off of the constraints, in continuous integration, runs
# before the slice is routed. Its synthesis guesses the slice's port timing.
TOP_EARLY := $(TOP_BUILD)/early

$(TOP_EARLY)/synth.v: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(TOP_EARLY)
	@SIGNOFF_MODE=func $(GATESYN_RUN) $(TOP_EARLY)/synth.run.json $(SYNTH_SCRIPT) \
	  -top mqr_top -files "$(TOP_RTL)" -blackboxes risk_slice -sdc $(TOP_SDC) -out $(TOP_EARLY) \
	  -threads $(FLOW_THREADS) -libs "$(SLOW_LIBS)" \
	  -lefs "$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" -clock_gating 1 \
	  > $(TOP_EARLY)/synth.log 2>&1 || { tail -30 $(TOP_EARLY)/synth.log; exit 1; }

# LAYOUT
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/synth.v $(SLICE_LEF) $(SLICE_LIB_SLOW) flow/mqr_top/floorplan.tcl \
  flow/common/floorplan.tcl flow/mqr_top/pins.tcl $(TOP_COMMON)
	$(call top_step,flow/mqr_top/floorplan.tcl,2_floorplan)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/mqr_top/pdn.tcl flow/common/power.tcl $(TOP_COMMON)
	$(call top_step,flow/mqr_top/pdn.tcl,3_pdn)

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb flow/mqr_top/scan.tcl flow/common/scan.tcl $(TOP_COMMON)
	$(call top_step,flow/mqr_top/scan.tcl,4_scan)

$(TOP_BUILD)/5_global_place.odb: $(TOP_BUILD)/4_scan.odb flow/mqr_top/global_place.tcl $(TOP_COMMON)
	$(call top_step,flow/mqr_top/global_place.tcl,5_global_place)

$(TOP_BUILD)/6_place.odb: $(TOP_BUILD)/5_global_place.odb flow/mqr_top/place.tcl flow/mqr_top/checks.tcl $(TOP_COMMON)
	$(call top_step,flow/mqr_top/place.tcl,6_place)

# PICTURES
# The grid with its supply nets, the placed layout without.
TOP_PICTURE_ENV = TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$(SRAM_LEFS) $(SLICE_LEF)"

$(TOP_BUILD)/reports/%.png: $(TOP_BUILD)/%.odb flow/mqr_top/picture.tcl
	$(TOP_PICTURE_ENV) PICTURE_DEF=$(TOP_BUILD)/$*.def PICTURE_STEM=$(abspath $(TOP_BUILD))/reports/$* \
	  PICTURE_POWER=$(if $(findstring pdn,$*),1,0) $(OPENROAD_RUN) flow/mqr_top/picture.tcl \
	  > $(TOP_BUILD)/reports/$*.picture.log 2>&1 || { tail -20 $(TOP_BUILD)/reports/$*.picture.log; exit 1; }

# LAYOUT CHECK
# The placed layout against the top's floorplan and scan targets.
TOP_CHECK_ENV = FLOW_SETTINGS=$(TOP_SETTINGS) CHECK_TARGETS=flow/mqr_top/layout_targets.tcl \
  CHECK_DEF=$(TOP_BUILD)/6_place.def TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$(SRAM_LEFS) $(SLICE_LEF)"

.PHONY: top-check-layout
top-check-layout: $(TOP_BUILD)/6_place.odb
	$(TOP_CHECK_ENV) $(OPENROAD_RUN) scripts/check_layout.tcl > $(TOP_BUILD)/check_layout.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |check_layout)' $(TOP_BUILD)/check_layout.log; exit $$status

# SIGN-OFF CONSTRAINTS
.PHONY: top-early
top-early: $(TOP_EARLY)/synth.v
	$(SIGNOFF) run signoff/mqr_top.toml --early $(TOP_EARLY)/synth.v --out build/signoff-early-top

.PHONY: top-synth top-floorplan top-pdn top-scan top-global-place top-place top-pictures
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan: $(TOP_BUILD)/4_scan.odb
top-global-place: $(TOP_BUILD)/5_global_place.odb
top-place: $(TOP_BUILD)/6_place.odb
top-pictures: $(TOP_BUILD)/reports/3_pdn.png $(TOP_BUILD)/reports/6_place.png

# RUN RECORD PICTURE
# A small copy of the latest layout picture, for the README and runs/.
TOP_RECORD_PICTURE ?= $(TOP_BUILD)/reports/6_place.png
runs/mqr_top.png: $(TOP_RECORD_PICTURE)
	magick $< -resize 700x -colors 32 -strip PNG8:$@

.PHONY: top-record-picture
top-record-picture: runs/mqr_top.png
