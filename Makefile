PROJECT_ROOT := $(abspath .)
export PROJECT_ROOT
FLOW_HOME ?= /opt/orfs/flow
BUILD := $(PROJECT_ROOT)/build

# The build: LEAF=4096 is the released product, LEAF=2048 the derivative without level-3 bank 1, and GRADE=1g2
# the 4,096 build's speed grade at 1.20 GHz. Each has its own levels, configurations and build folders; the RTL is
# the same, with the derivative chosen by a define.
LEAF ?= 4096
GRADE ?= 1g06
ifeq ($(LEAF)-$(GRADE),4096-1g06)
LEVEL_SUFFIX :=
RTL_DEFINES :=
else ifeq ($(LEAF)-$(GRADE),2048-1g06)
LEVEL_SUFFIX := _2k
RTL_DEFINES := LEAF_INTERVALS_2048
else ifeq ($(LEAF)-$(GRADE),4096-1g2)
LEVEL_SUFFIX := _1g2
RTL_DEFINES :=
else
$(error LEAF is 4096 or 2048, and GRADE is 1g06, or 1g2 with LEAF=4096)
endif
FIELD_LEVEL := field_tree$(LEVEL_SUFFIX)
TOP_LEVEL := classifier$(LEVEL_SUFFIX)
# a level with constraints of its own (the speed grade's period) wraps the shared ones, which read PROJECT_ROOT
FIELD_SDC_DIR := constraints/$(if $(wildcard constraints/$(FIELD_LEVEL)),$(FIELD_LEVEL),field_tree)
TOP_SDC_DIR := constraints/$(if $(wildcard constraints/$(TOP_LEVEL)),$(TOP_LEVEL),classifier)
# the derivative's make settings (spare clusters and the like); the 4,096 build's stand in this file and the top's
-include flow/$(FIELD_LEVEL)/settings.mk flow/$(TOP_LEVEL)/settings.mk

include tools/tools.mk
-include flow/classifier/classifier.mk

.PHONY: all views field_tree field_tree_synth field_tree_floorplan field_tree_place field_tree_cts \
	field_tree_spares field_tree_grt field_tree_route field_tree_final field_tree_views field_tree_picture \
	field_tree_picture_selftest field_tree_check
all: field_tree_place

RTL_FILES := rtl/classifier_pkg.sv $(filter-out rtl/classifier_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MAKE_INPUTS := Makefile tools/tools.mk

# content stamps
# $(call staged,STAMP,INPUTS,COMMAND) runs COMMAND when the content of INPUTS differs from the last run's,
# and keeps the sum of the inputs in STAMP beside the result
define staged
	@mkdir -p $(dir $(1))
	@sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ]; then \
		echo "$(notdir $(1)): inputs unchanged"; \
	else \
		rm -f $(1); \
		( $(3) ) && echo "$$sum" > $(1); \
	fi
endef

# macro views without internal power and leakage
views:
	$(call staged,$(BUILD)/views/views.sha256,scripts/zero_macro_power.py, \
		python3 scripts/zero_macro_power.py --out $(BUILD)/views)

# field partition
FIELD := $(BUILD)/$(FIELD_LEVEL)
FIELD_SDC := $(FIELD_SDC_DIR)/field_tree.sdc
FIELD_SDC_FILES := $(sort $(wildcard constraints/field_tree/*.sdc $(FIELD_SDC_DIR)/*.sdc))
FIELD_CONFIG := flow/$(FIELD_LEVEL)/config.mk
# the derivative's own hooks and settings, beside the shared ones of flow/field_tree
FIELD_OWN_HOOKS := $(if $(LEVEL_SUFFIX),$(sort $(wildcard flow/$(FIELD_LEVEL)/*.tcl flow/$(FIELD_LEVEL)/*.py flow/$(FIELD_LEVEL)/*.mk)))
FIELD_PICTURE := $(firstword $(wildcard flow/$(FIELD_LEVEL)/picture.py) flow/field_tree/picture.py)
FIELD_NETLIST := $(FIELD)/synth/field_tree.v
FIELD_RESULTS := $(FIELD)/orfs/results/asap7/field_tree/base
FIELD_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/$(FIELD_CONFIG) WORK_HOME=$(FIELD)/orfs FLOW_HOME=$(FLOW_HOME) \
	SYNTH_NETLIST_FILES=$(FIELD_NETLIST) $(PNR_TOOL_VARS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*"
FIELD_FLOW_INPUTS := $(FIELD_CONFIG) flow/field_tree/rc.tcl $(FIELD_SDC_FILES) $(MAKE_INPUTS) \
	$(FIELD_OWN_HOOKS) $(if $(LEVEL_SUFFIX),flow/field_tree/config.mk)
FIELD_FINAL := $(FIELD)/final
FIELD_VIEWS := $(FIELD)/views

field_tree: field_tree_final field_tree_views field_tree_picture

field_tree_synth:
	$(call staged,$(FIELD)/synth/synth.sha256,$(RTL_FILES) $(FIELD_SDC_FILES) \
		tools/synth.tcl $(MAKE_INPUTS), \
		$(call synthesize,field_tree,$(FIELD)/synth,$(PROJECT_ROOT)/$(FIELD_SDC),$(RTL_FILES)) \
		> $(FIELD)/synth/synth.log 2>&1 || (tail -30 $(FIELD)/synth/synth.log; exit 1))

field_tree_floorplan: views field_tree_synth
	$(call staged,$(FIELD)/stamps/floorplan.sha256,$(FIELD_NETLIST) $(FIELD_FLOW_INPUTS) $(wildcard $(BUILD)/views/*.lib) \
		flow/field_tree/floorplan.tcl flow/field_tree/scan_replace.tcl flow/field_tree/pins.tcl \
		flow/field_tree/macro_place.tcl flow/field_tree/tapcell.tcl flow/field_tree/pdn.tcl, \
		mkdir -p $(FIELD_RESULTS) && cp $(FIELD_NETLIST) $(FIELD_RESULTS)/1_2_yosys.v && \
		cp $(FIELD_SDC) $(FIELD_RESULTS)/1_2_yosys.sdc && \
		$(FIELD_FLOW) do-1_synth do-floorplan)

# spare-cell clusters: 2% of the placed logic in clusters of 11, and more where a row area would be over
# 18.5 um from one (Plan, Spare cells)
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
SPARE_LEFS := $(foreach vt,L R,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_REACH := 18.5
spare_plan = python3 scripts/spare_cells.py plan --def $(1) --lef $(SPARE_LEFS) --clusters $(2) --reach $(SPARE_REACH) \
	--edge 0.2 --out $(3)
FIELD_SPARE_CLUSTERS ?= 36
field_tree_spares: field_tree_floorplan
	$(call staged,$(FIELD)/stamps/spares.sha256,$(FIELD_RESULTS)/2_floorplan.odb scripts/spare_cells.py $(MAKE_INPUTS), \
		mkdir -p $(FIELD)/floorplan $(FIELD)/spares && \
		$(call write_stage_def,$(FIELD_RESULTS)/2_floorplan.odb,$(FIELD)/floorplan/field_tree.def) && \
		$(call spare_plan,$(FIELD)/floorplan/field_tree.def,$(FIELD_SPARE_CLUSTERS),$(FIELD)/spares/plan.csv))

field_tree_place: field_tree_floorplan
	$(call staged,$(FIELD)/stamps/place.sha256,$(FIELD_RESULTS)/2_floorplan.odb flow/field_tree/scan_stitch.tcl \
		$(FIELD_FLOW_INPUTS), \
		$(FIELD_FLOW) do-place && mkdir -p $(FIELD)/place && $(call write_stage_def,$(FIELD_RESULTS)/3_place.odb,$(FIELD)/place/field_tree.def))

# clock tree, then the spare cells, then repair
field_tree_cts: field_tree_place field_tree_spares
	$(call staged,$(FIELD)/stamps/cts.sha256,$(FIELD_RESULTS)/3_place.odb flow/field_tree/pre_cts.tcl \
		flow/field_tree/post_cts.tcl $(FIELD)/spares/plan.csv scripts/spare_place.tcl $(FIELD_FLOW_INPUTS), \
		$(FIELD_FLOW) do-cts && mkdir -p $(FIELD)/cts && $(call write_stage_def,$(FIELD_RESULTS)/4_cts.odb,$(FIELD)/cts/field_tree.def))

field_tree_grt: field_tree_cts
	$(call staged,$(FIELD)/stamps/grt.sha256,$(FIELD_RESULTS)/4_cts.odb flow/field_tree/global_route.tcl \
		$(FIELD_FLOW_INPUTS), \
		$(FIELD_FLOW) do-5_1_grt)

# detailed route, antenna check and fill cells
field_tree_route: field_tree_grt
	$(call staged,$(FIELD)/stamps/route.sha256,$(FIELD_RESULTS)/5_1_grt.odb $(FIELD_FLOW_INPUTS), \
		$(FIELD_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# metal fill, final report and GDS; sign-off reads the DEF and the GDS from final/
field_tree_final: field_tree_route
	$(call staged,$(FIELD)/stamps/final.sha256,$(FIELD_RESULTS)/5_route.odb $(FIELD_FLOW_INPUTS), \
		$(FIELD_FLOW) do-finish do-gds && mkdir -p $(FIELD_FINAL) && \
		$(call write_stage_def,$(FIELD_RESULTS)/6_final.odb,$(FIELD_FINAL)/field_tree.def) && \
		cp $(FIELD_RESULTS)/6_final.gds $(FIELD_FINAL)/field_tree.gds)

# abstract and timing views for the top, one corner a session
FIELD_VIEW_CORNERS := slow typical fast
FIELD_VIEW_SDC := $(FIELD_SDC_DIR)/views.sdc
# $(1) database, $(2) folder
field_views = mkdir -p $(2) && \
	$(foreach corner,$(FIELD_VIEW_CORNERS),VIEW_SDC=$(PROJECT_ROOT)/$(FIELD_VIEW_SDC) \
		$(call write_views,$(1),$(corner),$(2),$(PROJECT_ROOT)/flow/field_tree/views.tcl) > $(2)/$(corner).log 2>&1 &&) true
field_tree_views: field_tree_final
	$(call staged,$(FIELD)/stamps/views.sha256,$(FIELD_RESULTS)/6_final.odb flow/field_tree/views.tcl \
		$(FIELD_VIEW_SDC) $(FIELD_FLOW_INPUTS), \
		$(call field_views,$(FIELD_RESULTS)/6_final.odb,$(FIELD_VIEWS)))

# views of the partition after its clock tree, with parasitics estimated from placement, for a trial of the top
# before the partition is routed (make classifier_place FIELD_VIEWS=build/LEVEL/trial_views)
.PHONY: field_tree_trial_views
field_tree_trial_views: field_tree_cts
	$(call staged,$(FIELD)/stamps/trial_views.sha256,$(FIELD_RESULTS)/4_cts.odb flow/field_tree/views.tcl \
		$(FIELD_VIEW_SDC) $(FIELD_FLOW_INPUTS), \
		$(call field_views,$(FIELD_RESULTS)/4_cts.odb,$(FIELD)/trial_views))

field_tree_picture: field_tree_final
	$(call staged,$(FIELD)/stamps/picture.sha256,$(FIELD_FINAL)/field_tree.def $(FIELD_PICTURE) \
		scripts/floorplan_picture.py $(FIELD_OWN_HOOKS), \
		LAYOUT_DEF=$(FIELD_FINAL)/field_tree.def LAYOUT_PNG=$(FIELD_FINAL)/field_tree.png FLOW_HOME=$(FLOW_HOME) \
		python3 $(FIELD_PICTURE) > $(FIELD_FINAL)/picture.log 2>&1)

# the picture of a copy of the partition with four made-up spare clusters and one spare cell outside them
PICTURE_TEST := $(FIELD)/picture_test
PICTURE_TEST_DEF ?= $(FIELD_FINAL)/field_tree.def
field_tree_picture_selftest:
	@rm -rf $(PICTURE_TEST) && mkdir -p $(PICTURE_TEST)
	@python3 tests/picture/spare_cells.py $(PICTURE_TEST_DEF) $(PICTURE_TEST)/spares.def > $(PICTURE_TEST)/renamed.txt
	@LAYOUT_DEF=$(PICTURE_TEST)/spares.def LAYOUT_PNG=$(PICTURE_TEST)/spares.png FLOW_HOME=$(FLOW_HOME) \
		python3 $(FIELD_PICTURE) > $(PICTURE_TEST)/picture.log 2>&1 || { cat $(PICTURE_TEST)/picture.log; exit 1; }
	@grep -qx "spare clusters: 4, 16 cells" $(PICTURE_TEST)/picture.log && \
		grep -qx "spare cells outside a spare_cNN_ cluster, not drawn: 1" $(PICTURE_TEST)/picture.log && \
		[ -s $(PICTURE_TEST)/spares.png ] || { echo "selftest failed: spare clusters not found as made"; \
		cat $(PICTURE_TEST)/picture.log; exit 1; }
	@echo "selftest passed: 4 spare clusters drawn"

# floorplan and scan targets of the placed partition
field_tree_check: field_tree_place
	FLOORPLAN_STAGE=place FLOORPLAN_DEF=$(FIELD)/place/field_tree.def FLOORPLAN_CONFIG=$(FIELD_CONFIG) \
		openroad -exit -no_splash scripts/check_floorplan.tcl

include tools/checks.mk
include tools/equiv.mk
include tools/own_checks.mk
include eco.mk
include recovery.mk
-include ci.mk
-include signoff.mk
