# every level from a clean checkout to GDS, sign-off at each level, the project's own checks, and the hand-off views
SIGNOFF_OUT := $(BUILD)/signoff
FIELD_FINAL_ODB := $(FIELD_RESULTS)/6_final.odb
OWN_FINAL_CHECKS := own_scan_field own_scan_top reset_x_sim own_slvt own_clock own_flat own_floorplan own_ir own_spares

.PHONY: signoff signoff_field_tree signoff_classifier own_final_checks handoff handoff_selftest release_views \
	$(OWN_FINAL_CHECKS)

# run name for the hand-off manifest
SIGNOFF_RUN ?= make-signoff-$(shell date -u +%Y%m%dT%H%M%SZ)

# each step runs, and make fails at the end if any failed
signoff:
	@failed=""; \
	for step in field_tree classifier_final classifier_views classifier_picture release_views \
		signoff_field_tree signoff_classifier \
		$(OWN_FINAL_CHECKS) handoff; do \
		echo "== $$step"; $(MAKE) --no-print-directory $$step HANDOFF_RUN=$(SIGNOFF_RUN) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: all passed"

# the release bars by default: nothing may be open
SIGNOFF_FLAGS ?= --release

signoff_field_tree: field_tree
	signoff run signoff/field_tree.toml $(SIGNOFF_FLAGS)

signoff_classifier: classifier_final
	signoff run signoff/classifier.toml $(SIGNOFF_FLAGS)

# views committed in views/, which sign-off holds equal to these
RELEASE_VIEWS := $(BUILD)/release_views
release_views:
	python3 scripts/release_views.py --target release_views --out $(RELEASE_VIEWS) \
		$(FIELD_VIEWS)/field_tree.lef $(foreach corner,slow typical fast,$(FIELD_VIEWS)/field_tree_$(corner).lib) \
		$(BUILD)/classifier/views/classifier.lef

# scan shift through every chain of the routed partition and of the routed top with its partitions
own_scan_field:
	$(MAKE) --no-print-directory scan_shift_sim SCAN_ODB= SCAN_NETLISTS=$(SIGNOFF_OUT)/field_tree/layout/final.v

own_scan_top:
	$(MAKE) --no-print-directory scan_shift_sim SCAN_ODB= SCAN_TOP=classifier \
		SCAN_NETLISTS="$(SIGNOFF_OUT)/classifier/layout/final.v $(SIGNOFF_OUT)/field_tree/layout/final.v"

own_slvt:
	$(MAKE) --no-print-directory slvt_share SLVT_LAYOUTS="$(FIELD)/final/field_tree.def $(BUILD)/classifier/final/classifier.def"

own_clock:
	$(MAKE) --no-print-directory clock_tree CLOCK_RUN="$(HANDOFF_RUN)"
	$(MAKE) --no-print-directory clock_tree_selftest

own_flat:
	$(MAKE) --no-print-directory flat_timing FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/classifier/layout/final.v \
		FLAT_FIELD_NETLIST=$(SIGNOFF_OUT)/field_tree/layout/final.v FLAT_SPEF_SLOW=SS FLAT_SPEF_FAST=FF

own_floorplan:
	FLOORPLAN_DEF=$(FIELD)/final/field_tree.def FLOORPLAN_CONFIG=$(FIELD_CONFIG) \
		openroad -exit -no_splash scripts/check_floorplan.tcl

own_ir:
	$(MAKE) --no-print-directory classifier_ir IR_TOP_RUN="$(HANDOFF_RUN)" IR_PARTITION_RUN="$(HANDOFF_RUN)"
	$(MAKE) --no-print-directory classifier_ir_selftest

# hand-off package for chip integration
# HANDOFF_RUN names the run in the manifest. make signoff passes its SIGNOFF_RUN, and a make handoff of its own
# is recorded as manual.
HANDOFF := $(BUILD)/handoff
HANDOFF_RUN ?= manual
HANDOFF_STAGE = $(HANDOFF).partial
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift bist views
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# layout, views, signed-off netlist, parasitics and mode constraints of level $(1)
handoff_views = $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/views/$(1).lef \
	$(foreach corner,slow typical fast,$(BUILD)/$(1)/views/$(1)_$(corner).lib) $(SIGNOFF_OUT)/$(1)/layout/final.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/$(1)/parasitics/$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),constraints/$(1)/$(mode).sdc)
handoff_timing = $(foreach mode,func shift bist,$(foreach corner,$(HANDOFF_CORNERS), \
	$(SIGNOFF_OUT)/$(1)/timing/$(mode)/$(corner)/sta.tsv))
HANDOFF_INPUTS := $(call handoff_views,field_tree) constraints/field_tree/field_tree.sdc $(call handoff_views,classifier) \
	$(foreach level,field_tree classifier,$(SIGNOFF_OUT)/$(level)/report.json $(call handoff_timing,$(level))) \
	$(SIGNOFF_OUT)/classifier/power/instances.tsv $(FIELD)/final/field_tree.def $(BUILD)/classifier/final/classifier.def \
	$(BUILD)/classifier/outline/outline.mk $(BUILD)/classifier/bumps/bumps.csv $(BUILD)/classifier/ir/instances.rpt \
	$(TOP_CONFIG) $(TECH_LEF) doc/power_grid.rst $(FIELD)/spares/list.csv $(BUILD)/classifier/spares/list.csv

# level $(1) into folder $(2)
handoff_copy = mkdir -p $(2) && \
	cp $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/views/$(1).lef \
		$(foreach corner,slow typical fast,$(BUILD)/$(1)/views/$(1)_$(corner).lib) $(2)/ && \
	cp $(SIGNOFF_OUT)/$(1)/layout/final.v $(2)/$(1).v && \
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_OUT)/$(1)/parasitics/$(corner).spef $(2)/$(1)_$(corner).spef &&) \
	cp $(foreach mode,$(HANDOFF_MODES),constraints/$(1)/$(mode).sdc) $(2)/

# The package is put together beside $(HANDOFF) and moved in only when complete, so that a failed run leaves
# the last good package in place.
handoff:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
		test -f $$file || { echo "handoff: missing $$file"; missing=1; }; done; \
	if [ $$missing = 1 ]; then echo "handoff: no package written"; exit 1; fi
	rm -rf $(HANDOFF_STAGE)

	$(call handoff_copy,field_tree,$(HANDOFF_STAGE)/field_tree)
	cp constraints/field_tree/field_tree.sdc $(HANDOFF_STAGE)/field_tree/
	$(call handoff_copy,classifier,$(HANDOFF_STAGE)/classifier)
	cp $(BUILD)/classifier/ir/instances.rpt doc/power_grid.rst $(HANDOFF_STAGE)/classifier/
	cp $(FIELD)/spares/list.csv $(HANDOFF_STAGE)/field_tree/spare_cells.csv
	cp $(BUILD)/classifier/spares/list.csv $(HANDOFF_STAGE)/classifier/spare_cells.csv

	python3 scripts/timing_summary.py --run $(SIGNOFF_OUT)/field_tree --out $(HANDOFF_STAGE)/field_tree/timing_summary.csv
	python3 scripts/timing_summary.py --run $(SIGNOFF_OUT)/classifier --out $(HANDOFF_STAGE)/classifier/timing_summary.csv
	python3 scripts/scan_chains.py list --top field_tree --out $(HANDOFF_STAGE)/field_tree/scan_chains.csv \
		$(SIGNOFF_OUT)/field_tree/layout/final.v
	python3 scripts/scan_chains.py list --top classifier --out $(HANDOFF_STAGE)/classifier/scan_chains.csv \
		$(SIGNOFF_OUT)/classifier/layout/final.v $(SIGNOFF_OUT)/field_tree/layout/final.v
	python3 scripts/power_summary.py --run $(SIGNOFF_OUT)/classifier --out $(HANDOFF_STAGE)/classifier/power.rpt
	python3 scripts/power_layout.py bumps --def $(BUILD)/classifier/final/classifier.def --tech-lef $(TECH_LEF) \
		--config $(TOP_CONFIG) --outline $(BUILD)/classifier/outline/outline.mk \
		--bumps $(BUILD)/classifier/bumps/bumps.csv --out $(HANDOFF_STAGE)/classifier
	python3 scripts/power_layout.py grid --def $(FIELD)/final/field_tree.def --tech-lef $(TECH_LEF) \
		--prefix grid --out $(HANDOFF_STAGE)/field_tree
	python3 scripts/power_layout.py grid --def $(BUILD)/classifier/final/classifier.def --tech-lef $(TECH_LEF) \
		--prefix grid --block field_tree --block-lef $(FIELD_VIEWS)/field_tree.lef \
		--config $(TOP_CONFIG) --outline $(BUILD)/classifier/outline/outline.mk --bumps --out $(HANDOFF_STAGE)/classifier

	python3 scripts/handoff_manifest.py --package $(HANDOFF_STAGE) --run "$(HANDOFF_RUN)" \
		--report field_tree=$(SIGNOFF_OUT)/field_tree/report.json --report classifier=$(SIGNOFF_OUT)/classifier/report.json
	rm -rf $(HANDOFF)/field_tree $(HANDOFF)/classifier $(HANDOFF)/MANIFEST
	mkdir -p $(HANDOFF)
	mv $(HANDOFF_STAGE)/field_tree $(HANDOFF_STAGE)/classifier $(HANDOFF_STAGE)/MANIFEST $(HANDOFF)/
	rmdir $(HANDOFF_STAGE)
	@echo "handoff: package in $(HANDOFF)"

# a package with a fourth parasitics corner that no run extracted, which has to fail before anything is written
handoff_selftest:
	@if out=$$($(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF).selftest HANDOFF_CORNERS="SS TT FF XX" 2>&1); then \
		echo "selftest failed: a package without the XX parasitics was written"; exit 1; fi; \
	echo "$$out" | grep "missing .*/XX.spef" && test ! -e $(HANDOFF).selftest && \
		echo "selftest passed: the missing file is named and no package is written"
