# Hand-off views of both levels, on the variables of tools.mk and the flow
# includes, which the root Makefile includes ahead of this file.
VIEWS := build/views
VIEWS_SLICE := $(VIEWS)/risk_slice
VIEWS_TOP := $(VIEWS)/mqr_top
SLICE_LIB_TYPICAL ?= build/risk_slice/views/risk_slice_tt.lib

# ROUTED INPUTS
# A routed file that exists is named by its full path, which no flow rule
# matches. make then rebuilds a view when that file is newer, but never runs
# placement or routing for the views, not even after a checkout has made
# every source newer than the layout. A missing file keeps the flow's name
# and is made by the flow's own rules.
routed = $(foreach file,$(1),$(if $(wildcard $(file)),$(abspath $(file)),$(file)))

$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.spef: $(SLICE_BUILD)/final.def ;
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.def ;

# DATABASES, GDS AND PARASITICS
# Copies, so that a later run of the flow leaves the hand-off as it was.
# The extraction rules have one corner, so each level has one SPEF.
VIEWS_COPIES := $(foreach level,risk_slice mqr_top,$(foreach kind,odb def gds spef,$(VIEWS)/$(level)/$(level).$(kind)))

$(VIEWS_SLICE)/risk_slice.odb: $(call routed,$(SLICE_BUILD)/final.odb)
$(VIEWS_SLICE)/risk_slice.def: $(call routed,$(SLICE_BUILD)/final.def)
$(VIEWS_SLICE)/risk_slice.gds: $(call routed,$(SLICE_BUILD)/final.gds)
$(VIEWS_SLICE)/risk_slice.spef: $(call routed,$(SLICE_BUILD)/final.spef)
$(VIEWS_TOP)/mqr_top.odb: $(call routed,$(TOP_BUILD)/final.odb)
$(VIEWS_TOP)/mqr_top.def: $(call routed,$(TOP_BUILD)/final.def)
$(VIEWS_TOP)/mqr_top.gds: $(call routed,$(TOP_BUILD)/final.gds)
$(VIEWS_TOP)/mqr_top.spef: $(call routed,$(TOP_BUILD)/final.spef)

$(VIEWS_COPIES):
	mkdir -p $(@D)
	cp $< $@

# $(call view_session,ENV,SETTING,SCRIPT,LOG)
define view_session
	mkdir -p $(dir $(4))
	@$(2) $(1) $(LAYPNR_RUN) $(3) > $(4) 2>&1 || { tail -40 $(4); exit 1; }
endef

# SLICE
# Timing models, abstract and netlists in one session a corner, the
# constraints in one a mode.
VIEWS_SLICE_ENV = $(SLICE_BACK_ENV) VIEWS_DIR=$(VIEWS_SLICE)
VIEWS_SLICE_INPUTS = $(call routed,$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.spef) \
  flow/risk_slice/views.tcl $(SLICE_COMMON)

$(addprefix $(VIEWS_SLICE)/risk_slice,_ss.lib .lef .v _pg.v) &: $(VIEWS_SLICE_INPUTS)
	$(call view_session,$(VIEWS_SLICE_ENV),VIEW_CORNER=ss,flow/risk_slice/views.tcl,$(VIEWS_SLICE)/views_ss.log)

$(VIEWS_SLICE)/risk_slice_tt.lib $(VIEWS_SLICE)/risk_slice_ff.lib: $(VIEWS_SLICE)/risk_slice_%.lib: $(VIEWS_SLICE_INPUTS)
	$(call view_session,$(VIEWS_SLICE_ENV),VIEW_CORNER=$*,flow/risk_slice/views.tcl,$(VIEWS_SLICE)/views_$*.log)

$(VIEWS_SLICE)/risk_slice_func.sdc $(VIEWS_SLICE)/risk_slice_shift.sdc: $(VIEWS_SLICE)/risk_slice_%.sdc: $(VIEWS_SLICE_INPUTS)
	$(call view_session,$(VIEWS_SLICE_ENV),VIEW_MODE=$*,flow/risk_slice/views.tcl,$(VIEWS_SLICE)/views_$*.log)

# TOP
# The slices are macros, read from the routed database and timed by the
# slice's view of the session's corner.
VIEWS_TOP_ENV = $(TOP_BACK_ENV) TYPICAL_LIB_FILES="$(TYPICAL_LIBS) $(SLICE_LIB_TYPICAL)" VIEWS_DIR=$(VIEWS_TOP)
VIEWS_TOP_INPUTS = $(call routed,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef \
  $(SLICE_LIB_SLOW) $(SLICE_LIB_TYPICAL) $(SLICE_LIB_FAST)) flow/mqr_top/views.tcl $(TOP_COMMON)

$(addprefix $(VIEWS_TOP)/mqr_top,_ss.lib .lef .v _pg.v) &: $(VIEWS_TOP_INPUTS)
	$(call view_session,$(VIEWS_TOP_ENV),VIEW_CORNER=ss,flow/mqr_top/views.tcl,$(VIEWS_TOP)/views_ss.log)

$(VIEWS_TOP)/mqr_top_tt.lib $(VIEWS_TOP)/mqr_top_ff.lib: $(VIEWS_TOP)/mqr_top_%.lib: $(VIEWS_TOP_INPUTS)
	$(call view_session,$(VIEWS_TOP_ENV),VIEW_CORNER=$*,flow/mqr_top/views.tcl,$(VIEWS_TOP)/views_$*.log)

$(VIEWS_TOP)/mqr_top_func.sdc $(VIEWS_TOP)/mqr_top_shift.sdc: $(VIEWS_TOP)/mqr_top_%.sdc: $(VIEWS_TOP_INPUTS)
	$(call view_session,$(VIEWS_TOP_ENV),VIEW_MODE=$*,flow/mqr_top/views.tcl,$(VIEWS_TOP)/views_$*.log)

VIEWS_FILES := $(VIEWS_COPIES) $(foreach level,risk_slice mqr_top,$(addprefix $(VIEWS)/$(level)/$(level),\
  .lef _ss.lib _tt.lib _ff.lib .v _pg.v _func.sdc _shift.sdc))

.PHONY: views views-check views-check-bad
views: $(VIEWS_FILES)

# CHECK OF THE VIEWS
# The abstract and the models are held against the database in the router,
# then each netlist is linked in OpenROAD, the plain one with both modes'
# constraints. Exit 1 is a fault in a view, 2 a check that could not run.
VIEWS_SHOWN := ^(FIGURE|PASS$$|FAIL$$|check_views: )
VIEWS_CHECK_ENV = TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)" CHECK_MODES="func shift" \
  CHECK_CORNER_LIBS="ss $(firstword $(SLOW_LIBS)) tt $(firstword $(TYPICAL_LIBS)) ff $(firstword $(FAST_LIBS))"
VIEWS_SLICE_CHECK = $(VIEWS_CHECK_ENV) ADDITIONAL_LEFS="$(SRAM_LEFS)" CHECK_LIBS="$(SLOW_LIBS)" \
  CHECK_DESIGN=risk_slice CHECK_CLOCKS=clk
VIEWS_TOP_CHECK = $(VIEWS_CHECK_ENV) ADDITIONAL_LEFS="$(SRAM_LEFS) $(SLICE_LEF)" \
  CHECK_LIBS="$(SLOW_LIBS) $(SLICE_LIB_SLOW)" CHECK_DESIGN=mqr_top CHECK_CLOCKS="clk fab_clk"

# $(call check_views,ENV,DESIGN,VIEWS,WORK): the three sessions, each run
# whatever the one before gave; status holds the worst exit.
define check_views
	mkdir -p $(4); \
	$(1) CHECK_VIEWS=$(3) CHECK_WORK=$(4) CHECK_PART=layout $(LAYPNR_RUN) scripts/check_views.tcl \
	  > $(4)/layout.log 2>&1; status=$$?; \
	$(1) CHECK_VIEWS=$(3) CHECK_WORK=$(4) CHECK_PART=netlist CHECK_NETLIST=$(3)/$(2).v CHECK_SUPPLIES=0 \
	  $(OPENROAD_RUN) scripts/check_views.tcl > $(4)/netlist.log 2>&1; part=$$?; [ $$part -gt $$status ] && status=$$part; \
	$(1) CHECK_VIEWS=$(3) CHECK_WORK=$(4) CHECK_PART=netlist CHECK_NETLIST=$(3)/$(2)_pg.v CHECK_SUPPLIES=1 \
	  $(OPENROAD_RUN) scripts/check_views.tcl > $(4)/netlist_pg.log 2>&1; part=$$?; [ $$part -gt $$status ] && status=$$part; \
	grep -hE '$(VIEWS_SHOWN)' $(4)/layout.log $(4)/netlist.log $(4)/netlist_pg.log
endef

views-check: $(VIEWS_FILES)
	@$(call check_views,$(VIEWS_SLICE_CHECK),risk_slice,$(VIEWS_SLICE),$(VIEWS)/check/risk_slice); slice=$$status; \
	  $(call check_views,$(VIEWS_TOP_CHECK),mqr_top,$(VIEWS_TOP),$(VIEWS)/check/mqr_top); top=$$status; \
	  echo "views of risk_slice: exit $$slice, of mqr_top: exit $$top"; \
	  [ $$slice -eq 0 ] && [ $$top -eq 0 ]

# BAD CASES
# The slice's views with a pin taken off the abstract, a pin of the fast
# model turned round, a port of the netlist renamed and the clock taken out
# of the functional constraints must fail for each of these. Without the
# typical model the check must stop as unable to run.
VIEWS_BAD := $(VIEWS)/bad
VIEWS_CASES := tests/cases/views

# $(call views_expect,LOG,STATUS,PATTERN)
define views_expect
	if [ $$status -ne $(2) ] || ! grep -Eq '$(3)' $(1); then \
	  grep -hE '$(VIEWS_SHOWN)' $(1) | head -20; \
	  echo "bad case $(1): exit $$status, expected $(2) with '$(3)'"; exit 1; fi; \
	echo "bad case: exit $$status, `grep -hE -m1 '$(3)' $(1)`"
endef

views-check-bad: $(filter $(VIEWS_SLICE)/%,$(VIEWS_FILES)) $(wildcard $(VIEWS_CASES)/*)
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/faults $(VIEWS_BAD)/missing
	@for file in $(filter $(VIEWS_SLICE)/%,$(VIEWS_FILES)); do \
	  ln -s $(abspath $$file) $(VIEWS_BAD)/faults/; ln -s $(abspath $$file) $(VIEWS_BAD)/missing/; done
	@for case in lef_pin_removed:risk_slice.lef lib_pin_turned:risk_slice_ff.lib \
	    netlist_port_renamed:risk_slice.v sdc_clock_removed:risk_slice_func.sdc; do \
	  rm $(VIEWS_BAD)/faults/$${case#*:}; \
	  sed -f $(VIEWS_CASES)/$${case%:*}.sed $(VIEWS_SLICE)/$${case#*:} > $(VIEWS_BAD)/faults/$${case#*:}; \
	  if cmp -s $(VIEWS_SLICE)/$${case#*:} $(VIEWS_BAD)/faults/$${case#*:}; then \
	    echo "bad case $${case%:*} changes nothing"; exit 1; fi; done
	@rm $(VIEWS_BAD)/missing/risk_slice_tt.lib
	@$(call check_views,$(VIEWS_SLICE_CHECK),risk_slice,$(VIEWS_BAD)/faults,$(VIEWS_BAD)/faults/check) > /dev/null; \
	  cat $(VIEWS_BAD)/faults/check/*.log > $(VIEWS_BAD)/faults.log; \
	  $(call views_expect,$(VIEWS_BAD)/faults.log,1,the abstract lacks 1 of the database.s pins.*busy); \
	  $(call views_expect,$(VIEWS_BAD)/faults.log,1,pins of the ff model have the wrong direction.*busy is input); \
	  $(call views_expect,$(VIEWS_BAD)/faults.log,1,risk_slice.v lacks 1 of the database.s pins.*busy); \
	  $(call views_expect,$(VIEWS_BAD)/faults.log,1,risk_slice_func.sdc does not read.*get_clocks)
	@$(call check_views,$(VIEWS_SLICE_CHECK),risk_slice,$(VIEWS_BAD)/missing,$(VIEWS_BAD)/missing/check) > /dev/null; \
	  cat $(VIEWS_BAD)/missing/check/*.log > $(VIEWS_BAD)/missing.log; \
	  $(call views_expect,$(VIEWS_BAD)/missing.log,2,risk_slice_tt.lib not found)
	@echo "views: every bad case was refused"
