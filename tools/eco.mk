# Functional ECO on a routed top, on the variables of tools.mk, flow_top.mk
# and flow_top_back.mk, which the root Makefile includes ahead of this file.
# The start is a routed top's build folder (its synthesized and routed
# netlists and its routed database), which no stage here writes, and the
# change comes as patches of rtl/ and of the bench; all three are named on
# make's command line:
#   make eco ECO_START_DIR=... ECO_RTL_PATCH=... ECO_TB_PATCH=...
ECO_BUILD ?= build/eco_top
ECO_SOURCE ?= build/eco_source
ECO_START_DIR ?=
ECO_RTL_PATCH ?=
ECO_TB_PATCH ?=
ECO_START := $(ECO_START_DIR)/final.def

# Any ECO target without its start or patches stops before it runs. A
# metal-only change needs no bench patch.
ifneq ($(filter-out eco-metal%,$(filter eco eco-%,$(MAKECMDGOALS))),)
ifeq ($(and $(ECO_START_DIR),$(ECO_RTL_PATCH),$(ECO_TB_PATCH)),)
$(error an ECO needs ECO_START_DIR, ECO_RTL_PATCH and ECO_TB_PATCH)
endif
endif
ifneq ($(filter eco-metal%,$(MAKECMDGOALS)),)
ifeq ($(and $(ECO_START_DIR),$(ECO_RTL_PATCH)),)
$(error a metal-only ECO needs ECO_START_DIR and ECO_RTL_PATCH)
endif
endif

# The patched sources, listed as the top's are when the recipe runs.
ECO_RTL = $(ECO_SOURCE)/rtl/mqr_pkg.sv $(sort $(wildcard $(ECO_SOURCE)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(ECO_SOURCE)/rtl/slice/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/slice/*.sv))) \
  $(sort $(wildcard $(ECO_SOURCE)/rtl/top/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/top/*.sv)))

ECO_ENV = $(TOP_BACK_ENV) RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_BUILD)/reports \
  ECO_START_DB=$(ECO_START_DIR)/final.odb

# $(call eco_step,SCRIPT,LOG)
define eco_step
	mkdir -p $(ECO_BUILD)/reports
	@$(ECO_ENV) $(LAYPNR_RUN) $(1) > $(ECO_BUILD)/$(2).log 2>&1 || { tail -40 $(ECO_BUILD)/$(2).log; rm -f $@; exit 1; }
endef

# PATCHED SOURCES
# A hunk that does not apply stops the target, and no reject file is left.
# The RTL and the bench are patched apart, so that a bench change does not
# start the layout again.
ECO_PATCH = patch -p1 -d $(ECO_SOURCE) --batch --forward --no-backup-if-mismatch --reject-file=-

$(ECO_SOURCE)/rtl.patched: $(ECO_RTL_PATCH) $(TOP_RTL)
	rm -rf $(ECO_SOURCE)/rtl $@
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/
	$(ECO_PATCH) < $(ECO_RTL_PATCH)
	touch $@

$(ECO_SOURCE)/bench.patched: $(ECO_TB_PATCH) $(shell find tb model -name '*.sv')
	rm -rf $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $@
	mkdir -p $(ECO_SOURCE)
	cp -r tb model $(ECO_SOURCE)/
	$(ECO_PATCH) < $(ECO_TB_PATCH)
	touch $@

# SYNTHESIS
# The same script and slice views as the top's own, so that registers keep
# the names that they have in the routed database.
$(ECO_BUILD)/synth.v: $(ECO_SOURCE)/rtl.patched $(TOP_SDC) $(SYNTH_SCRIPT) $(SLICE_LIB_SLOW) $(SLICE_LEF)
	mkdir -p $(ECO_BUILD)/synth
	@SIGNOFF_MODE=func $(GATESYN_RUN) $(ECO_BUILD)/synth/synth.run.json $(SYNTH_SCRIPT) \
	  -top mqr_top -files "$(ECO_RTL)" -blackboxes risk_slice -sdc $(TOP_SDC) -out $(ECO_BUILD)/synth \
	  -threads $(FLOW_THREADS) -libs "$(SLOW_LIBS) $(SLICE_LIB_SLOW)" \
	  -lefs "$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(SLICE_LEF)" -clock_gating 1 \
	  > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -30 $(ECO_BUILD)/synth/synth.log; exit 1; }
	cp $(ECO_BUILD)/synth/synth.v $@

# FUNCTIONAL PATCH
# The changed registers' cones of the new netlist, as edits of the routed one.
$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/synth.v $(ECO_START_DIR)/synth.v $(ECO_START) $(SLICE_LIB_SLOW) eco/functional_patch.py
	python3 eco/functional_patch.py --old $(ECO_START_DIR)/synth.v --new $(ECO_BUILD)/synth.v \
	  --database $(ECO_START_DIR)/final.v --libs "$(SLOW_LIBS) $(SLICE_LIB_SLOW)" --out $@ --report $(ECO_BUILD)/patch.rpt \
	  > $(ECO_BUILD)/patch.log 2>&1 || { tail -30 $(ECO_BUILD)/patch.log; rm -f $@; exit 1; }

# EDIT, ROUTE AND GDS
$(ECO_BUILD)/1_edit.odb: $(ECO_BUILD)/patch.tcl $(ECO_START) eco/edit.tcl eco/spares.tcl $(TOP_BACK_COMMON)
	$(call eco_step,eco/edit.tcl,1_edit)

$(ECO_BUILD)/final.def: $(ECO_BUILD)/1_edit.odb eco/route.tcl eco/spares.tcl flow/common/power.tcl $(SLICE_LATENCY) $(TOP_BACK_COMMON)
	$(call eco_step,eco/route.tcl,2_route)

# $(call eco_gds,FOLDER)
define eco_gds
	mkdir -p $(1)/reports
	@DESIGN_NAME=mqr_top PLATFORM_DIR=$(PLATFORM_DIR) GDS_DEF=$< GDS_OUT=$@ GDS_IMAGE=$(1)/reports/final.png \
	  GDS_LEFS="$(abspath $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(SLICE_LEF))" GDS_CELLS="$(TOP_CELL_GDS)" GDS_BLOCKS="$(SLICE_GDS)" \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r flow/mqr_top/gds.py > $(1)/3_gds.log 2>&1 \
	  || { tail -40 $(1)/3_gds.log; rm -f $@; exit 1; }
endef

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/mqr_top/gds.py $(SLICE_GDS) $(SLICE_LEF)
	$(call eco_gds,$(ECO_BUILD))

.PHONY: eco eco-rtl eco-synth eco-patch eco-edit eco-route eco-gds
eco-rtl: $(ECO_SOURCE)/rtl.patched $(ECO_SOURCE)/bench.patched
eco-synth: $(ECO_BUILD)/synth.v
eco-patch: $(ECO_BUILD)/patch.tcl
eco-edit: $(ECO_BUILD)/1_edit.odb
eco-route: $(ECO_BUILD)/final.def
eco-gds: $(ECO_BUILD)/final.gds
eco: eco-gds

# METAL-ONLY ECO
# The same kind of change made on the start's spare cells alone, with every
# base cell and fill where it was: synthesis restricted to the spares'
# masters, the patch generator on that netlist, the mapping of each new
# gate onto the nearest free spare, and a route of the touched nets with all
# other wiring held. Its files go to a folder of their own, so that one
# ECO_BUILD can hold both kinds of the same change:
#   make eco-metal ECO_START_DIR=... ECO_RTL_PATCH=...
ECO_METAL_BUILD ?= $(ECO_BUILD)/metal

# DFFHQNx1 stands for the spare scan flop, as it does in the top's synthesis.
# Synthesis may also tie to 1 elsewhere in the design; the patch makes its
# own 1 from an island's tie-low and an inverter.
ECO_SPARE_CELLS ?= INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R \
  DFFHQNx1_ASAP7_75t_R ICGx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
ECO_SPARE_SYNTH_CELLS ?= $(ECO_SPARE_CELLS) TIEHIx1_ASAP7_75t_R

ECO_METAL_ENV = $(TOP_BACK_ENV) RESULTS_DIR=$(ECO_METAL_BUILD) REPORTS_DIR=$(ECO_METAL_BUILD)/reports \
  ECO_START_DB=$(ECO_START_DIR)/final.odb

# $(call eco_metal_step,SCRIPT,LOG)
define eco_metal_step
	mkdir -p $(ECO_METAL_BUILD)/reports
	@$(ECO_METAL_ENV) $(LAYPNR_RUN) $(1) > $(ECO_METAL_BUILD)/$(2).log 2>&1 || { tail -40 $(ECO_METAL_BUILD)/$(2).log; rm -f $@; exit 1; }
endef

$(ECO_METAL_BUILD)/synth.v: $(ECO_SOURCE)/rtl.patched $(TOP_SDC) $(SYNTH_SCRIPT) $(SLICE_LIB_SLOW) $(SLICE_LEF)
	mkdir -p $(ECO_METAL_BUILD)/synth
	@SIGNOFF_MODE=func $(GATESYN_RUN) $(ECO_METAL_BUILD)/synth/synth.run.json $(SYNTH_SCRIPT) \
	  -top mqr_top -files "$(ECO_RTL)" -blackboxes risk_slice -sdc $(TOP_SDC) -out $(ECO_METAL_BUILD)/synth \
	  -threads $(FLOW_THREADS) -libs "$(SLOW_LIBS) $(SLICE_LIB_SLOW)" \
	  -lefs "$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(SLICE_LEF)" -clock_gating 1 \
	  -allowed "$(ECO_SPARE_SYNTH_CELLS)" \
	  > $(ECO_METAL_BUILD)/synth/synth.log 2>&1 || { tail -30 $(ECO_METAL_BUILD)/synth/synth.log; exit 1; }
	cp $(ECO_METAL_BUILD)/synth/synth.v $@

$(ECO_METAL_BUILD)/patch.tcl: $(ECO_METAL_BUILD)/synth.v $(ECO_START_DIR)/synth.v $(ECO_START) $(SLICE_LIB_SLOW) eco/functional_patch.py
	python3 eco/functional_patch.py --old $(ECO_START_DIR)/synth.v --new $(ECO_METAL_BUILD)/synth.v \
	  --database $(ECO_START_DIR)/final.v --libs "$(SLOW_LIBS) $(SLICE_LIB_SLOW)" \
	  --cells "$(ECO_SPARE_CELLS)" --inverter INVx2_ASAP7_75t_R \
	  --out $@ --report $(ECO_METAL_BUILD)/patch.rpt \
	  > $(ECO_METAL_BUILD)/patch.log 2>&1 || { tail -30 $(ECO_METAL_BUILD)/patch.log; rm -f $@; exit 1; }

$(ECO_METAL_BUILD)/1_map.odb: $(ECO_METAL_BUILD)/patch.tcl $(ECO_START) $(ECO_START_DIR)/spares.tsv eco/metal_only.tcl \
  eco/spares.tcl $(TOP_BACK_COMMON)
	$(call eco_metal_step,eco/metal_only.tcl,1_map)

$(ECO_METAL_BUILD)/final.def: $(ECO_METAL_BUILD)/1_map.odb eco/metal_route.tcl eco/spares.tcl $(TOP_BACK_COMMON)
	$(call eco_metal_step,eco/metal_route.tcl,2_route)

$(ECO_METAL_BUILD)/final.gds: $(ECO_METAL_BUILD)/final.def flow/mqr_top/gds.py $(SLICE_GDS) $(SLICE_LEF)
	$(call eco_gds,$(ECO_METAL_BUILD))

.PHONY: eco-metal eco-metal-synth eco-metal-patch eco-metal-map eco-metal-route eco-metal-gds
eco-metal-synth: $(ECO_METAL_BUILD)/synth.v
eco-metal-patch: $(ECO_METAL_BUILD)/patch.tcl
eco-metal-map: $(ECO_METAL_BUILD)/1_map.odb
eco-metal-route: $(ECO_METAL_BUILD)/final.def
eco-metal-gds: $(ECO_METAL_BUILD)/final.gds
eco-metal: eco-metal-gds
