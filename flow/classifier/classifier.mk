.PHONY: classifier_outline classifier_bumps classifier_synth classifier_floorplan classifier_spares classifier_place classifier_cts \
	classifier_grt classifier_route classifier_eco classifier_final classifier_views classifier_picture classifier_ir classifier_ir_selftest \
	classifier_early

# top level
TOP := $(BUILD)/$(TOP_LEVEL)
TOP_SDC := $(TOP_SDC_DIR)/func.sdc
TOP_FLOW_SDC := $(TOP_SDC_DIR)/flow.sdc
TOP_CONFIG := flow/$(TOP_LEVEL)/config.mk
# the derivative's own hooks and settings, beside the shared ones of flow/classifier
TOP_OWN_HOOKS := $(if $(LEVEL_SUFFIX),$(sort $(wildcard flow/$(TOP_LEVEL)/*.tcl flow/$(TOP_LEVEL)/*.py flow/$(TOP_LEVEL)/*.mk)))
TOP_GDS_PINS := $(firstword $(wildcard flow/$(TOP_LEVEL)/gds_pins.py) flow/classifier/gds_pins.py)
TOP_NETLIST := $(TOP)/synth/classifier.v
TOP_RESULTS := $(TOP)/orfs/results/asap7/classifier/base
TOP_ECO := $(TOP)/orfs/results/asap7/classifier/eco
TOP_FINAL := $(TOP)/final
TOP_SDC_FILES := $(filter-out %/views.sdc,$(sort $(wildcard constraints/classifier/*.sdc $(TOP_SDC_DIR)/*.sdc)))

# partition views, from the partition's own build; FIELD is set after this file is read, so these and the
# flow command expand when used
FIELD_VIEWS ?= $(FIELD)/views
FIELD_GDS ?= $(FIELD)/final/field_tree.gds

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/$(TOP_CONFIG) WORK_HOME=$(TOP)/orfs FLOW_HOME=$(FLOW_HOME) \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) CLASSIFIER_BUILD=$(TOP) $(PNR_TOOL_VARS) \
	FIELD_TREE_VIEWS=$(FIELD_VIEWS) FIELD_TREE_GDS=$(FIELD_GDS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*"
TOP_FLOW_INPUTS := $(TOP_CONFIG) flow/classifier/rc.tcl $(TOP_SDC_FILES) \
	flow/classifier/classifier.mk $(MAKE_INPUTS)
TOP_FLOW_INPUTS += $(TOP_OWN_HOOKS) $(if $(LEVEL_SUFFIX),flow/classifier/config.mk)
TOP_FLOORPLAN_HOOKS := flow/classifier/macro_place.tcl flow/classifier/pins.tcl flow/classifier/tapcell.tcl \
	flow/classifier/pdn.tcl flow/classifier/bumps.tcl flow/classifier/scan_replace.tcl \
	flow/classifier/regions.tcl flow/classifier/floorplan.tcl

# die from the partition's abstract
classifier_outline:
	$(call staged,$(TOP)/stamps/outline.sha256,$(FIELD_VIEWS)/field_tree.lef $(TOP_CONFIG) scripts/top_outline.py, \
		python3 scripts/top_outline.py --config $(TOP_CONFIG) --lef $(FIELD_VIEWS)/field_tree.lef \
			--out $(TOP)/outline/outline.mk)

# bump list, pad shapes, solver sources and sign-off sources, from the die and the flow settings
classifier_bumps: classifier_outline
	$(call staged,$(TOP)/stamps/bumps.sha256,$(TOP)/outline/outline.mk $(TOP_CONFIG) scripts/bump_plan.py, \
		python3 scripts/bump_plan.py --config $(TOP_CONFIG) --outline $(TOP)/outline/outline.mk \
			--out $(TOP)/bumps --toml signoff/$(TOP_LEVEL)_bumps.toml)

classifier_synth:
	$(call staged,$(TOP)/synth/synth.sha256,$(RTL_FILES) $(TOP_SDC_FILES) \
		tools/synth.tcl $(MAKE_INPUTS), \
		$(call synthesize,classifier,$(TOP)/synth,$(PROJECT_ROOT)/$(TOP_SDC),$(RTL_FILES)) \
		> $(TOP)/synth/synth.log 2>&1 || (tail -30 $(TOP)/synth/synth.log; exit 1))

# floorplan, grid, bumps and scan flops
classifier_floorplan: views classifier_synth classifier_bumps
	$(call staged,$(TOP)/stamps/floorplan.sha256,$(TOP_NETLIST) $(TOP_FLOW_INPUTS) $(TOP_FLOORPLAN_HOOKS) \
		$(wildcard $(BUILD)/views/*.lib) $(wildcard $(FIELD_VIEWS)/*) $(TOP)/bumps/pads.csv, \
		mkdir -p $(TOP_RESULTS) && cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v && \
		cp $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && \
		$(TOP_FLOW) do-1_synth do-floorplan > $(TOP)/floorplan.log 2>&1 && \
		mkdir -p $(TOP)/floorplan && \
		$(call write_stage_def,$(TOP_RESULTS)/2_floorplan.odb,$(TOP)/floorplan/classifier.def))

# spare-cell clusters; the top's strips and channels take more clusters than 2% of its logic would give
TOP_SPARE_CLUSTERS ?= 64
classifier_spares: classifier_floorplan
	$(call staged,$(TOP)/stamps/spares.sha256,$(TOP)/floorplan/classifier.def scripts/spare_cells.py $(MAKE_INPUTS), \
		mkdir -p $(TOP)/spares && \
		$(call spare_plan,$(TOP)/floorplan/classifier.def,$(TOP_SPARE_CLUSTERS),$(TOP)/spares/plan.csv))

# placement, with the scan chains stitched after the first global placement
classifier_place: classifier_floorplan
	$(call staged,$(TOP)/stamps/place.sha256,$(TOP_RESULTS)/2_floorplan.odb flow/classifier/scan_stitch.tcl \
		$(TOP_FLOW_INPUTS), \
		$(TOP_FLOW) do-place > $(TOP)/place.log 2>&1 && \
		mkdir -p $(TOP)/place && \
		$(call write_stage_def,$(TOP_RESULTS)/3_place.odb,$(TOP)/place/classifier.def))

# clock tree, then the spare cells, then repair
classifier_cts: classifier_place classifier_spares
	$(call staged,$(TOP)/stamps/cts.sha256,$(TOP_RESULTS)/3_place.odb flow/classifier/pre_cts.tcl \
		flow/classifier/post_cts.tcl $(TOP)/spares/plan.csv scripts/spare_place.tcl $(TOP_FLOW_INPUTS), \
		$(TOP_FLOW) do-cts > $(TOP)/cts.log 2>&1 && mkdir -p $(TOP)/cts && \
		$(call write_stage_def,$(TOP_RESULTS)/4_cts.odb,$(TOP)/cts/classifier.def))

classifier_grt: classifier_cts
	$(call staged,$(TOP)/stamps/grt.sha256,$(TOP_RESULTS)/4_cts.odb flow/classifier/global_route.tcl \
		$(TOP_FLOW_INPUTS), \
		$(TOP_FLOW) do-5_1_grt > $(TOP)/grt.log 2>&1)

# detailed route and fill cells
classifier_route: classifier_grt
	$(call staged,$(TOP)/stamps/route.sha256,$(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW_INPUTS), \
		$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TOP)/route.log 2>&1)

# slew repair on the routed layout, saved as the eco variant's routed database
classifier_eco: classifier_route
	$(call staged,$(TOP)/stamps/eco.sha256,$(TOP_RESULTS)/5_route.odb flow/classifier/eco.tcl $(TOP_FLOW_INPUTS), \
		$(TOP_FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(PROJECT_ROOT)/flow/classifier/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run \
		> $(TOP)/eco.log 2>&1 || (tail -30 $(TOP)/eco.log; exit 1))

# metal fill, final report and the GDS merged with the partition's; sign-off reads final/
classifier_final: classifier_eco
	$(call staged,$(TOP)/stamps/final.sha256,$(TOP_ECO)/5_route.odb $(FIELD_GDS) \
		$(TOP_GDS_PINS) $(TOP_FLOW_INPUTS), \
		$(TOP_FLOW) FLOW_VARIANT=eco do-finish do-gds > $(TOP)/final.log 2>&1 && mkdir -p $(TOP_FINAL) && \
		$(call write_stage_def,$(TOP_ECO)/6_final.odb,$(TOP_FINAL)/classifier.def) && \
		python3 $(TOP_GDS_PINS) $(TOP_ECO)/6_final.gds $(TOP_FINAL)/classifier.gds)

# abstract and timing views for the next level, one corner a session
TOP_VIEWS := $(TOP)/views
TOP_VIEW_CORNERS := slow typical fast
classifier_views: classifier_final
	$(call staged,$(TOP)/stamps/views.sha256,$(TOP_ECO)/6_final.odb flow/classifier/views.tcl \
		$(sort constraints/classifier/views.sdc $(TOP_SDC_DIR)/views.sdc) $(wildcard $(FIELD_VIEWS)/*.lib) $(TOP_FLOW_INPUTS), \
		mkdir -p $(TOP_VIEWS) && \
		$(foreach corner,$(TOP_VIEW_CORNERS),FLOW_HOME=$(FLOW_HOME) FIELD_TREE_VIEWS=$(FIELD_VIEWS) \
			VIEW_THREADS=$(TOOL_THREADS) VIEW_SDC=$(PROJECT_ROOT)/$(TOP_SDC_DIR)/views.sdc \
			$(call write_views,$(TOP_ECO)/6_final.odb,$(corner),$(TOP_VIEWS),$(PROJECT_ROOT)/flow/classifier/views.tcl) \
			> $(TOP_VIEWS)/$(corner).log 2>&1 &&) true)

classifier_picture: classifier_final
	$(call staged,$(TOP)/stamps/picture.sha256,$(TOP_FINAL)/classifier.def $(FIELD_VIEWS)/field_tree.lef \
		flow/classifier/picture.py scripts/floorplan_picture.py, \
		LAYOUT_DEF=$(TOP_FINAL)/classifier.def LAYOUT_PNG=$(TOP_FINAL)/classifier.png \
		PARTITION_LEF=$(FIELD_VIEWS)/field_tree.lef FLOW_HOME=$(FLOW_HOME) \
		python3 flow/classifier/picture.py \
		> $(TOP_FINAL)/picture.log 2>&1)

# static IR drop at each partition instance, at 1.25 times the peak workload's power
# The top's cells draw their sign-off power by instance, each partition its own sign-off run's power, and
# the check adds the partition's own drop to the top's drop at its pins.
IR_DEF ?= $(firstword $(wildcard $(TOP_FINAL)/classifier.def) $(TOP)/place/classifier.def)
IR_SCALE ?= 1.25
IR_LIMIT_PCT ?= 3.0
IR_POWER_TSV ?= $(BUILD)/signoff/$(TOP_LEVEL)/power/instances.tsv
IR_PARTITION_REPORT ?= $(BUILD)/signoff/$(FIELD_LEVEL)/report.json
IR_TOP_RUN ?= the top's last sign-off run in this build
IR_PARTITION_RUN ?= the partition's last sign-off run in this build
# each rule memory at the level's own figure, as sign-off's power check takes it
IR_RULE_MACRO_MW ?= $(shell python3 -c 'import sys, tomllib; \
	print(tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"]["fakeram7_256x256"])' signoff/$(TOP_LEVEL).limits.toml)
ASAP7 := $(FLOW_HOME)/platforms/asap7
classifier_ir:
	mkdir -p $(TOP)/ir
	python3 scripts/ir_instances.py split-lef $(FIELD_VIEWS)/field_tree.lef $(TOP)/ir/field_tree_ir.lef
	partition_mw=$$(python3 scripts/ir_instances.py partition-power $(IR_PARTITION_REPORT)) && \
	IR_DEF=$(IR_DEF) IR_OUT=$(TOP)/ir IR_BUMPS=$(TOP)/bumps PLATFORM_DIR=$(ASAP7) IR_SCALE=$(IR_SCALE) \
	IR_POWER_TSV=$(IR_POWER_TSV) IR_PARTITION_MW=$$partition_mw IR_RULE_MACRO_MW=$(IR_RULE_MACRO_MW) IR_SDC=$(PROJECT_ROOT)/$(TOP_SDC) \
	IR_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(ASAP7)/lef/fakeram7_256x256.lef $(TOP)/ir/field_tree_ir.lef" \
	IR_LIBS="$(sort $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_*.lib*)) $(BUILD)/views/fakeram7_256x256.lib \
		$(wildcard $(FIELD_VIEWS)/field_tree_typical.lib)" \
	openroad -exit -no_splash scripts/classifier_ir.tcl > $(TOP)/ir.log 2>&1 || (tail -30 $(TOP)/ir.log; exit 1)
	python3 scripts/ir_instances.py report --dir $(TOP)/ir --limit-pct $(IR_LIMIT_PCT) --scale $(IR_SCALE) \
		--partition-report $(IR_PARTITION_REPORT) --top-run "$(IR_TOP_RUN)" --partition-run "$(IR_PARTITION_RUN)" \
		> $(TOP)/ir/instances.rpt; status=$$?; cat $(TOP)/ir/instances.rpt; exit $$status

# the same check on a made-up partition report whose own drop alone is 22 mV, which it has to fail
classifier_ir_selftest:
	@mkdir -p $(TOP)/ir/selftest
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		[item.update(text="3.14 % (at most 0.4), 22.0 mV at made_up") for item in report["checks"]["ir"]["items"]]; \
		json.dump(report, open(sys.argv[2], "w"))' $(IR_PARTITION_REPORT) $(TOP)/ir/selftest/partition.json
	@if python3 scripts/ir_instances.py report --dir $(TOP)/ir --limit-pct $(IR_LIMIT_PCT) --scale $(IR_SCALE) \
		--partition-report $(TOP)/ir/selftest/partition.json > $(TOP)/ir/selftest/instances.rpt; then \
		echo "selftest failed: a 22 mV partition drop passed"; exit 1; fi
	@grep "^FAIL: .*u_field_0" $(TOP)/ir/selftest/instances.rpt && echo "selftest passed: the drop over 3% is reported"

# constraints and taps before routing
classifier_early: classifier_place
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP)/place/classifier.def
