# SPARE CELL INVENTORY
# Each level's final DEF is held against the inventory that its placement
# wrote beside it. The log form and the bad case test come from
# tools/own_checks.mk, which the Makefile includes as well.
SPARE_SLICE_DEF ?= build/risk_slice/final.def
SPARE_TOP_DEF ?= build/mqr_top/final.def
SPARE_SLICE_INVENTORY ?= $(dir $(SPARE_SLICE_DEF))spares.tsv
SPARE_TOP_INVENTORY ?= $(dir $(SPARE_TOP_DEF))spares.tsv
SPARE_DIR ?= build/own_checks/spares
SPARE_BAD := $(SPARE_DIR)/bad
SPARE_CASES := tests/cases/spares

# Without own_expect every bad case would pass unseen, so make stops instead.
spare_needs = $(if $(value own_expect),,$(error mk/spares.mk needs OWN_SHOWN and own_expect of tools/own_checks.mk))

# $(call spare_check,LEVEL,DEF,INVENTORY,LOG,OPTIONS)
spare_check = python3 scripts/spare_inventory.py --level $(1) --def $(2) --inventory $(3) --lef $(CELL_LEFS) $(5) > $(4) 2>&1

.PHONY: own-spares own-spares-bad

own-spares:
	$(spare_needs)@mkdir -p $(SPARE_DIR)
	@$(call spare_check,risk_slice,$(SPARE_SLICE_DEF),$(SPARE_SLICE_INVENTORY),$(SPARE_DIR)/risk_slice.log,--places $(SPARE_DIR)/risk_slice_islands.rst); \
	  slice=$$?; grep -E '$(OWN_SHOWN)' $(SPARE_DIR)/risk_slice.log; \
	  $(call spare_check,mqr_top,$(SPARE_TOP_DEF),$(SPARE_TOP_INVENTORY),$(SPARE_DIR)/mqr_top.log,--places $(SPARE_DIR)/mqr_top_islands.rst); \
	  top=$$?; grep -E '$(OWN_SHOWN)' $(SPARE_DIR)/mqr_top.log; \
	  [ $$slice -eq 0 ] && [ $$top -eq 0 ]

# BAD CASES
# Each case edits a copy of the slice's DEF or inventory to make one fault.
# A copy is deleted once its case is refused as it must be.

# $(call spare_bad_def,CASE,PATTERN)
define spare_bad_def
	@python3 $(SPARE_CASES)/$(1).py $(SPARE_SLICE_DEF) $(SPARE_BAD)/$(1).def
	@$(call spare_check,risk_slice,$(SPARE_BAD)/$(1).def,$(SPARE_SLICE_INVENTORY),$(SPARE_BAD)/$(1).log); \
	  status=$$?; $(call own_expect,$(SPARE_BAD)/$(1).log,1,$(2)); rm -f $(SPARE_BAD)/$(1).def
endef

own-spares-bad:
	$(spare_needs)@mkdir -p $(SPARE_BAD)
	$(call spare_bad_def,missing_spare,places: spare_05_nand1 was removed)
	$(call spare_bad_def,loaded_output,outputs: spare_12_inv0/Y drives )
	$(call spare_bad_def,untied_input,ties: spare_20_nand0/B is on no net)
	$(call spare_bad_def,moved_spare,places: spare_07_buf1 moved from)
	$(call spare_bad_def,unfixed_spare,places: spare_09_xor2 is PLACED)
	$(call spare_bad_def,resized_spare,contents: spare_11_inv1 is INVx1_ASAP7_75t_R)
	$(call spare_bad_def,register_far,reach: register .* um from the nearest island)
	$(call spare_bad_def,area_short,area: spares hold 1\.[0-9]+% .* under 2\.0%)
	@python3 $(SPARE_CASES)/inventory_short.py $(SPARE_SLICE_INVENTORY) $(SPARE_BAD)/inventory_short.tsv
	@$(call spare_check,risk_slice,$(SPARE_SLICE_DEF),$(SPARE_BAD)/inventory_short.tsv,$(SPARE_BAD)/inventory_short.log); \
	  status=$$?; $(call own_expect,$(SPARE_BAD)/inventory_short.log,1,places: spare_14_flop2 is not in the inventory)
	@python3 $(SPARE_CASES)/island_removed.py $(SPARE_SLICE_DEF) $(SPARE_BAD)/island_removed.def \
	  $(SPARE_SLICE_INVENTORY) $(SPARE_BAD)/island_removed.tsv
	@$(call spare_check,risk_slice,$(SPARE_BAD)/island_removed.def,$(SPARE_BAD)/island_removed.tsv,$(SPARE_BAD)/island_removed.log); \
	  status=$$?; $(call own_expect,$(SPARE_BAD)/island_removed.log,1,count: 31 islands); rm -f $(SPARE_BAD)/island_removed.def
	@$(call spare_check,risk_slice,$(SPARE_BAD)/missing.def,$(SPARE_SLICE_INVENTORY),$(SPARE_BAD)/missing.log); \
	  status=$$?; $(call own_expect,$(SPARE_BAD)/missing.log,2,missing.def: No such file)
	@sed -f $(SPARE_CASES)/nets_cut.sed $(SPARE_SLICE_DEF) > $(SPARE_BAD)/nets_cut.def
	@$(call spare_check,risk_slice,$(SPARE_BAD)/nets_cut.def,$(SPARE_SLICE_INVENTORY),$(SPARE_BAD)/nets_cut.log); \
	  status=$$?; $(call own_expect,$(SPARE_BAD)/nets_cut.log,2,no NETS section); rm -f $(SPARE_BAD)/nets_cut.def
	@sed -f $(SPARE_CASES)/garbled_component.sed $(SPARE_SLICE_DEF) > $(SPARE_BAD)/garbled_component.def
	@$(call spare_check,risk_slice,$(SPARE_BAD)/garbled_component.def,$(SPARE_SLICE_INVENTORY),$(SPARE_BAD)/garbled_component.log); \
	  status=$$?; $(call own_expect,$(SPARE_BAD)/garbled_component.log,2,unparsed placement in COMPONENTS entry); \
	  rm -f $(SPARE_BAD)/garbled_component.def
	@echo "own-spares: every bad case was refused"
