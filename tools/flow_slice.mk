include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

SLICE_BUILD := build/risk_slice
SLICE_SDC := constraints/risk_slice.sdc
SLICE_SETTINGS := flow/risk_slice/settings.tcl
SLICE_RTL := rtl/mqr_pkg.sv rtl/slice/risk_slice_pkg.sv \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/slice/*.sv))) \
  rtl/lib/mqr_sram_256x128.sv rtl/lib/mqr_sram_256x64.sv rtl/lib/mqr_icg.sv

# Layout steps read these in OpenROAD's names.
SLICE_ENV = DESIGN_NAME=risk_slice PLATFORM_DIR=$(PLATFORM_DIR) \
  RESULTS_DIR=$(SLICE_BUILD) REPORTS_DIR=$(SLICE_BUILD)/reports \
  SDC_FILE=$(SLICE_SDC) FLOW_SETTINGS=$(SLICE_SETTINGS) \
  LIB_FILES="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$(SRAM_LEFS)"

# $(call slice_step,SCRIPT,LOG)
define slice_step
	mkdir -p $(SLICE_BUILD)/reports
	@$(SLICE_ENV) $(LAYPNR_RUN) $(1) > $(SLICE_BUILD)/$(2).log 2>&1 || { tail -40 $(SLICE_BUILD)/$(2).log; exit 1; }
endef

SLICE_COMMON := flow/common/stage.tcl flow/common/spares.tcl $(SLICE_SDC) $(SLICE_SETTINGS)

# SYNTHESIS
$(SLICE_BUILD)/1_synth.v: $(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT)
	$(call synthesize,risk_slice,$(SLICE_RTL),,$(SLICE_SDC),$(SLICE_BUILD)/synth)
	cp $(SLICE_BUILD)/synth/synth.v $@

# LAYOUT
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/1_synth.v flow/risk_slice/floorplan.tcl flow/common/floorplan.tcl $(SLICE_COMMON)
	$(call slice_step,flow/risk_slice/floorplan.tcl,2_floorplan)

$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/2_floorplan.odb flow/risk_slice/pdn.tcl flow/common/power.tcl $(SLICE_COMMON)
	$(call slice_step,flow/risk_slice/pdn.tcl,3_pdn)

$(SLICE_BUILD)/4_scan.odb: $(SLICE_BUILD)/3_pdn.odb flow/risk_slice/scan.tcl flow/common/scan.tcl $(SLICE_COMMON)
	$(call slice_step,flow/risk_slice/scan.tcl,4_scan)

$(SLICE_BUILD)/5_global_place.odb: $(SLICE_BUILD)/4_scan.odb flow/risk_slice/global_place.tcl $(SLICE_COMMON)
	$(call slice_step,flow/risk_slice/global_place.tcl,5_global_place)

$(SLICE_BUILD)/6_place.odb: $(SLICE_BUILD)/5_global_place.odb flow/risk_slice/place.tcl flow/common/power.tcl $(SLICE_COMMON)
	$(call slice_step,flow/risk_slice/place.tcl,6_place)

$(SLICE_BUILD)/6_place.def $(SLICE_BUILD)/6_place.v: $(SLICE_BUILD)/6_place.odb ;

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-global-place slice-place
slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-pdn: $(SLICE_BUILD)/3_pdn.odb
slice-scan: $(SLICE_BUILD)/4_scan.odb
slice-global-place: $(SLICE_BUILD)/5_global_place.odb
slice-place: $(SLICE_BUILD)/6_place.odb

# Any script on the slice's settings, such as a report on a saved stage.
.PHONY: slice-run
slice-run:
	@test -n "$(SCRIPT)" || { echo "give SCRIPT=file.tcl"; exit 2; }
	$(SLICE_ENV) $(LAYPNR_RUN) $(SCRIPT)

# EQUIVALENCE
# The last netlist of the placement flow against the RTL, with scan held off.
# The scan outputs are tied low in the RTL and come from the chains in the
# layout, so both sides lose them. eqcheck refuses paths through the build
# link and inputs in its own folder: it runs in the real folder, inputs below.
LEC_LIBS = $(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))
comma := ,

$(SLICE_BUILD)/eqcheck/pass: $(SLICE_BUILD)/6_place.v tools/eqcheck.yaml tools/remove_scan_outputs.awk
	rm -rf $(SLICE_BUILD)/eqcheck && mkdir -p $(SLICE_BUILD)/eqcheck/in
	$(GATESYN) ref --top risk_slice --remove-port scan_out $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  -o $(SLICE_BUILD)/eqcheck/in/ref.v $(SLICE_RTL) > $(SLICE_BUILD)/eqcheck/ref.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/eqcheck/ref.log; exit 1; }
	awk -f tools/remove_scan_outputs.awk $< > $(SLICE_BUILD)/eqcheck/in/net.v
	cp -r $(SLICE_BUILD)/synth/stages $(SLICE_BUILD)/eqcheck/in/stages
	sed -e "s|@TOP@|risk_slice|; s|@LIBS@|$(LEC_LIBS)|; s|@THREADS@|$(FLOW_THREADS)|; s|@CLOCKS@|'clk'|; s|@RESETS@|rst_n: 0|; s|@RESET_CYCLES@|3|; s|@IGNORED@|'TAPCELL_ASAP7_75t_R'|" \
	  tools/eqcheck.yaml > $(SLICE_BUILD)/eqcheck/job.yaml
	cd "$$(cd $(SLICE_BUILD)/eqcheck && pwd -P)" && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -2 run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck ended with $$status, not equivalent or undecided"; exit 1; fi
	touch $@

.PHONY: slice-eqcheck
slice-eqcheck: $(SLICE_BUILD)/eqcheck/pass

# LAYOUT CHECK
# The placed layout against the slice's floorplan and scan targets. The bad
# case edits the same layout and must fail.
SLICE_CHECK_ENV = FLOW_SETTINGS=$(SLICE_SETTINGS) CHECK_TARGETS=flow/risk_slice/layout_targets.tcl \
  CHECK_DEF=$(SLICE_BUILD)/6_place.def TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$(SRAM_LEFS)"

.PHONY: slice-check-layout slice-check-layout-bad
slice-check-layout: $(SLICE_BUILD)/6_place.odb
	$(SLICE_CHECK_ENV) $(OPENROAD_RUN) scripts/check_layout.tcl > $(SLICE_BUILD)/check_layout.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |check_layout)' $(SLICE_BUILD)/check_layout.log; exit $$status

slice-check-layout-bad: $(SLICE_BUILD)/6_place.odb
	$(SLICE_CHECK_ENV) CHECK_EDIT=tests/cases/layout_bad_slice.tcl $(OPENROAD_RUN) scripts/check_layout.tcl \
	  > $(SLICE_BUILD)/check_layout_bad.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|  |check_layout)' $(SLICE_BUILD)/check_layout_bad.log; \
	  if [ $$status -ne 1 ]; then echo "the bad layout was not refused (exit $$status)"; exit 1; fi; \
	  for check in 'macro orientation' 'keep-outs' 'signal pins' 'pin order' 'routing layers' 'flops'; do \
	    grep -q "^FAIL.*$$check" $(SLICE_BUILD)/check_layout_bad.log || { echo "the bad layout passed: $$check"; exit 1; }; \
	  done; echo "the bad layout was refused, as it must be"

# PICTURES
$(SLICE_BUILD)/reports/6_place.png: $(SLICE_BUILD)/6_place.odb flow/common/picture.tcl
	PICTURE_DEF=$(SLICE_BUILD)/6_place.def PICTURE_STEM=$(abspath $(SLICE_BUILD))/reports/6_place \
	  TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$(SRAM_LEFS)" \
	  $(OPENROAD_RUN) flow/common/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1 || { tail -20 $(SLICE_BUILD)/picture.log; exit 1; }

.PHONY: slice-picture
slice-picture: $(SLICE_BUILD)/reports/6_place.png

# EARLY SIGN-OFF
# Constraints and taps of the placed slice, in every mode and corner.
SLICE_SIGNOFF ?= signoff/risk_slice.toml

.PHONY: slice-early
slice-early: $(SLICE_BUILD)/6_place.odb
	$(SIGNOFF) run $(SLICE_SIGNOFF) --early $(SLICE_BUILD)/6_place.def --out build/signoff-early-slice

# CONTINUOUS INTEGRATION
# Synthesis and placement of the slice, then the proof, the layout checks and
# the early sign-off. Every step stops the run where it fails.
.PHONY: slice-ci
.NOTPARALLEL: slice-ci
slice-ci: slice-place slice-eqcheck slice-check-layout slice-check-layout-bad slice-early
