# metal-only check of an ECO layout against its base
.PHONY: metal_only metal_only_selftest

ECO := $(BUILD)/eco$(LEVEL_SUFFIX)
METAL_ONLY_PYTHON ?= $(or $(PYTHON_EXE),python3)
METAL_ONLY_THREADS ?= 4
METAL_ONLY_OUT ?= $(ECO)/metal_only.txt
METAL_ONLY_KIT := $(FLOW_HOME)/platforms/asap7
METAL_ONLY_INPUTS := METAL_ONLY_BASE_DEF METAL_ONLY_ECO_DEF METAL_ONLY_BASE_GDS METAL_ONLY_ECO_GDS

metal_only:
	@$(foreach input,$(METAL_ONLY_INPUTS),test -n "$($(input))" || { echo "metal_only: $(input) is not set"; exit 2; };)
	$(METAL_ONLY_PYTHON) scripts/metal_only.py --base-def $(METAL_ONLY_BASE_DEF) --eco-def $(METAL_ONLY_ECO_DEF) \
		--base-gds $(METAL_ONLY_BASE_GDS) --eco-gds $(METAL_ONLY_ECO_GDS) \
		--layer-table $(METAL_ONLY_KIT)/KLayout/asap7.lyp --tech-lef $(METAL_ONLY_KIT)/lef/asap7_tech_1x_201209.lef \
		--threads $(METAL_ONLY_THREADS) --out $(METAL_ONLY_OUT)

# small layouts from the kit's cells, one for each way a layout can leave metal-only
metal_only_selftest:
	$(METAL_ONLY_PYTHON) scripts/metal_only_selftest.py --kit $(METAL_ONLY_KIT) --out $(ECO)/selftest --threads 2

# metal-only ECO of a routed level
# The change file names spares by kind, and the stage takes the nearest free one of each (scripts/eco_metal.tcl).
# The changed nets are rerouted on the release's routed database, which is saved as the metal_eco variant and
# taken through the flow's final steps; the result lands in eco/ of the level, beside final/.
ECO_CHANGE ?=
ECO_SPARE_REACH ?= 30
eco_env = ECO_CHANGE=$(abspath $(ECO_CHANGE)) ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_BASE_VARIANT=$(1)
ECO_RUN := FLOW_VARIANT=metal_eco RUN_SCRIPT=$(PROJECT_ROOT)/scripts/eco_metal.tcl RUN_LOG_NAME_STEM=5_5_metal_eco run

.PHONY: field_tree_eco_metal classifier_eco_metal eco_change_file
eco_change_file:
	@test -n "$(ECO_CHANGE)" && test -f "$(ECO_CHANGE)" || { echo "eco: no change file (ECO_CHANGE=$(ECO_CHANGE))"; exit 2; }

field_tree_eco_metal: eco_change_file
	test -f $(FIELD_RESULTS)/5_route.odb
	rm -rf $(FIELD)/eco $(FIELD)/orfs/results/asap7/field_tree/metal_eco
	mkdir -p $(FIELD)/eco
	$(call eco_env,base) $(FIELD_FLOW) $(ECO_RUN) > $(FIELD)/eco/eco.log 2>&1 || (tail -30 $(FIELD)/eco/eco.log; exit 1)
	$(FIELD_FLOW) FLOW_VARIANT=metal_eco do-finish do-gds > $(FIELD)/eco/final.log 2>&1 || (tail -30 $(FIELD)/eco/final.log; exit 1)
	$(call write_stage_def,$(FIELD)/orfs/results/asap7/field_tree/metal_eco/6_final.odb,$(FIELD)/eco/field_tree.def)
	cp $(FIELD)/orfs/results/asap7/field_tree/metal_eco/6_final.gds $(FIELD)/eco/field_tree.gds
	$(MAKE) --no-print-directory metal_only METAL_ONLY_BASE_DEF=$(FIELD_FINAL)/field_tree.def \
		METAL_ONLY_ECO_DEF=$(FIELD)/eco/field_tree.def METAL_ONLY_BASE_GDS=$(FIELD_FINAL)/field_tree.gds \
		METAL_ONLY_ECO_GDS=$(FIELD)/eco/field_tree.gds METAL_ONLY_OUT=$(FIELD)/eco/metal_only.txt

classifier_eco_metal: eco_change_file
	test -f $(TOP_ECO)/5_route.odb
	rm -rf $(TOP)/eco_metal $(TOP)/orfs/results/asap7/classifier/metal_eco
	mkdir -p $(TOP)/eco_metal
	$(call eco_env,eco) $(TOP_FLOW) $(ECO_RUN) > $(TOP)/eco_metal/eco.log 2>&1 || (tail -30 $(TOP)/eco_metal/eco.log; exit 1)
	$(TOP_FLOW) FLOW_VARIANT=metal_eco do-finish do-gds > $(TOP)/eco_metal/final.log 2>&1 || (tail -30 $(TOP)/eco_metal/final.log; exit 1)
	$(call write_stage_def,$(TOP)/orfs/results/asap7/classifier/metal_eco/6_final.odb,$(TOP)/eco_metal/classifier.def)
	python3 flow/classifier/gds_pins.py $(TOP)/orfs/results/asap7/classifier/metal_eco/6_final.gds \
		$(TOP)/eco_metal/classifier.gds
	$(MAKE) --no-print-directory metal_only METAL_ONLY_BASE_DEF=$(TOP_FINAL)/classifier.def \
		METAL_ONLY_ECO_DEF=$(TOP)/eco_metal/classifier.def METAL_ONLY_BASE_GDS=$(TOP_FINAL)/classifier.gds \
		METAL_ONLY_ECO_GDS=$(TOP)/eco_metal/classifier.gds METAL_ONLY_OUT=$(TOP)/eco_metal/metal_only.txt

# spare cells of a level: as planned, unmoved since they were placed after the tree, tied by their own cluster,
# in reach of every row; $(1) level's build folder, $(2) layout
.PHONY: own_spares spare_check_selftest
spare_check = python3 scripts/spare_cells.py $(3) --def $(2) --placed-def $(1)/cts/$(notdir $(2)) \
	--plan $(1)/spares/plan.csv --lef $(SPARE_LEFS)

own_spares:
	$(call spare_check,$(FIELD),$(FIELD_FINAL)/field_tree.def,check) --list $(FIELD)/spares/list.csv
	$(call spare_check,$(TOP),$(TOP_FINAL)/classifier.def,check) --list $(TOP)/spares/list.csv

# a spare moved by one site, and a spare input on a logic net, which the check has to fail
SPARE_SELFTEST_DEF ?= $(FIELD_FINAL)/field_tree.def
spare_check_selftest:
	$(call spare_check,$(FIELD),$(SPARE_SELFTEST_DEF),selftest)
