# every level from a clean checkout to GDS, sign-off at each level, the project's own checks, and the hand-off views
SIGNOFF_OUT := $(BUILD)/signoff
FIELD_FINAL_ODB := $(FIELD_RESULTS)/6_final.odb
OWN_FINAL_CHECKS := own_window own_partition_power own_scan_field own_scan_top reset_x_sim own_slvt own_clock own_flat \
	own_floorplan own_ir own_spares

.PHONY: signoff signoff_field_tree signoff_classifier own_final_checks handoff handoff_selftest release_views \
	power_window_selftest $(OWN_FINAL_CHECKS)

# run name for the hand-off manifest
SIGNOFF_RUN ?= make-signoff-$(shell date -u +%Y%m%dT%H%M%SZ)

# every build, each step of each; make fails at the end if any failed
# A build is named by its leaf count, with the speed grade after an underscore: 4096_1g2 is LEAF=4096 GRADE=1g2.
SIGNOFF_BUILDS ?= 4096 2048 4096_1g2
SIGNOFF_STEPS := field_tree classifier_final classifier_views classifier_picture release_views \
	signoff_field_tree signoff_classifier $(OWN_FINAL_CHECKS) handoff
signoff:
	@failed=""; \
	for build in $(SIGNOFF_BUILDS); do \
		leaf=$${build%%_*}; grade=1g06; case $$build in *_*) grade=$${build#*_};; esac; \
		for step in $(SIGNOFF_STEPS); do \
			echo "== $$(date -u +%H:%M:%S) LEAF=$$leaf GRADE=$$grade $$step"; \
			$(MAKE) --no-print-directory $$step LEAF=$$leaf GRADE=$$grade HANDOFF_RUN=$(SIGNOFF_RUN) || \
				failed="$$failed $$build:$$step"; \
		done; \
	done; \
	echo "== $$(date -u +%H:%M:%S) end"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: all passed"

# the release bars by default: nothing may be open
SIGNOFF_FLAGS ?= --release

# Each level's sign-off runs under a meter of its memory (scripts/peak_memory.py): the peak of its processes' resident
# memory and of the machine's memory in use, with its wall time, in $(SIGNOFF_MEMORY)/LEVEL.txt. Three tops' sign-off
# at once ran out of the machine's 47 GB in release 1.5's run.
SIGNOFF_MEMORY := $(BUILD)/signoff_memory
signoff_metered = python3 scripts/peak_memory.py --out $(SIGNOFF_MEMORY)/$(1).txt --label "signoff run $(1)" -- \
	signoff run signoff/$(1).toml $(SIGNOFF_FLAGS)

signoff_field_tree: field_tree
	$(call signoff_metered,$(FIELD_LEVEL))

signoff_classifier: classifier_final
	$(call signoff_metered,$(TOP_LEVEL))

# views committed in views/, which sign-off holds equal to these
# the derivative's views stand in a folder of their own
RELEASE_VIEWS := $(BUILD)/release_views
RELEASE_VIEWS_TARGET := release_views$(if $(filter-out 4096,$(LEAF)), LEAF=$(LEAF))$(if $(filter-out 1g06,$(GRADE)), GRADE=$(GRADE))
release_views:
	python3 scripts/release_views.py --target "$(RELEASE_VIEWS_TARGET)" --out $(RELEASE_VIEWS)$(if $(LEVEL_SUFFIX),/$(FIELD_LEVEL)) \
		$(FIELD_VIEWS)/field_tree.lef $(foreach corner,slow typical fast,$(FIELD_VIEWS)/field_tree_$(corner).lib)
	python3 scripts/release_views.py --target "$(RELEASE_VIEWS_TARGET)" --out $(RELEASE_VIEWS)$(if $(LEVEL_SUFFIX),/$(TOP_LEVEL)) \
		$(TOP)/views/classifier.lef

# power runs in the peak window: the workload's length is the marked window and a key is taken in every cycle
# the core clock's period of the build's top, from its design file
WINDOW_PERIOD_NS := $(shell python3 -c 'import json, sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] \
	if c["port"] == "clk"][0])' designs/$(TOP_LEVEL).json)
own_window:
	python3 scripts/power_window.py check --run $(SIGNOFF_OUT)/$(FIELD_LEVEL) --period $(WINDOW_PERIOD_NS)
	python3 scripts/power_window.py check --run $(SIGNOFF_OUT)/$(TOP_LEVEL) --period $(WINDOW_PERIOD_NS)

power_window_selftest:
	python3 tests/window/selftest.py

# the other 32-bit field's power in the same window, which must not exceed the named one's, since the top and
# the drop at each partition instance take the named field's power for all four
PARTITION_OTHER := $(BUILD)/window/$(FIELD_LEVEL)_other
own_partition_power:
	python3 scripts/power_window.py other-design --design designs/$(FIELD_LEVEL).json --out $(PARTITION_OTHER)/design.json
	signoff run signoff/$(FIELD_LEVEL).toml --only power,ir -D field_design=$(PARTITION_OTHER)/design.json \
		--out $(PARTITION_OTHER)/signoff
	python3 scripts/power_window.py check --run $(PARTITION_OTHER)/signoff --period $(WINDOW_PERIOD_NS)
	python3 scripts/power_window.py larger --named $(SIGNOFF_OUT)/$(FIELD_LEVEL) --other $(PARTITION_OTHER)/signoff

# scan shift through every chain of the routed partition and of the routed top with its partitions
own_scan_field:
	$(MAKE) --no-print-directory scan_shift_sim SCAN_ODB= SCAN_NETLISTS=$(SIGNOFF_OUT)/$(FIELD_LEVEL)/layout/final.v

own_scan_top:
	$(MAKE) --no-print-directory scan_shift_sim SCAN_ODB= SCAN_TOP=classifier \
		SCAN_NETLISTS="$(SIGNOFF_OUT)/$(TOP_LEVEL)/layout/final.v $(SIGNOFF_OUT)/$(FIELD_LEVEL)/layout/final.v"

own_slvt:
	$(MAKE) --no-print-directory slvt_share SLVT_LAYOUTS="$(FIELD)/final/field_tree.def $(TOP)/final/classifier.def"

own_clock:
	$(MAKE) --no-print-directory clock_tree CLOCK_RUN="$(HANDOFF_RUN)"
	$(MAKE) --no-print-directory clock_tree_selftest
	$(MAKE) --no-print-directory clock_spare_selftest

own_flat:
	$(MAKE) --no-print-directory flat_timing FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/$(TOP_LEVEL)/layout/final.v \
		FLAT_FIELD_NETLIST=$(SIGNOFF_OUT)/$(FIELD_LEVEL)/layout/final.v FLAT_SPEF_SLOW=SS FLAT_SPEF_TYPICAL=TT FLAT_SPEF_FAST=FF

own_floorplan:
	FLOORPLAN_DEF=$(FIELD)/final/field_tree.def FLOORPLAN_CONFIG=$(FIELD_CONFIG) \
		openroad -exit -no_splash scripts/check_floorplan.tcl

own_ir:
	$(MAKE) --no-print-directory classifier_ir IR_TOP_RUN="$(HANDOFF_RUN)" IR_PARTITION_RUN="$(HANDOFF_RUN)"
	$(MAKE) --no-print-directory classifier_ir_selftest

# hand-off package for chip integration, one for each build
# HANDOFF_RUN names the run in the manifest. make signoff passes its SIGNOFF_RUN, and a make handoff of its own
# is recorded as manual.
HANDOFF := $(BUILD)/handoff/leaf_$(LEAF)$(if $(filter-out 1g06,$(GRADE)),_$(GRADE))
HANDOFF_RUN ?= manual
HANDOFF_STAGE = $(HANDOFF).partial
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift bist views
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# layout, views, signed-off netlist, parasitics and mode constraints of level $(1), module $(2)
handoff_views = $(BUILD)/$(1)/final/$(2).gds $(BUILD)/$(1)/views/$(2).lef \
	$(foreach corner,slow typical fast,$(BUILD)/$(1)/views/$(2)_$(corner).lib) $(SIGNOFF_OUT)/$(1)/layout/final.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT)/$(1)/parasitics/$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),constraints/$(2)/$(mode).sdc $(handoff_sdc_dir_$(2))/$(mode).sdc)
handoff_timing = $(foreach mode,func shift bist,$(foreach corner,$(HANDOFF_CORNERS), \
	$(SIGNOFF_OUT)/$(1)/timing/$(mode)/$(corner)/sta.tsv))
# a level with constraints of its own (the speed grade) hands off its files, which set the period, with the
# shared ones that they source in base/ (scripts/handoff_sdc.py)
handoff_sdc_dir_field_tree := $(FIELD_SDC_DIR)
handoff_sdc_dir_classifier := $(TOP_SDC_DIR)
HANDOFF_INPUTS := $(call handoff_views,$(FIELD_LEVEL),field_tree) constraints/field_tree/field_tree.sdc \
	$(FIELD_SDC_DIR)/field_tree.sdc \
	$(call handoff_views,$(TOP_LEVEL),classifier) \
	$(foreach level,$(FIELD_LEVEL) $(TOP_LEVEL),$(SIGNOFF_OUT)/$(level)/report.json $(call handoff_timing,$(level))) \
	$(SIGNOFF_OUT)/$(TOP_LEVEL)/power/instances.tsv $(FIELD)/final/field_tree.def $(TOP)/final/classifier.def \
	$(TOP)/outline/outline.mk $(TOP)/bumps/bumps.csv $(TOP)/ir/instances.rpt \
	$(TOP_CONFIG) $(TECH_LEF) doc/power_grid.rst $(FIELD)/spares/list.csv $(TOP)/spares/list.csv

# level $(1), module $(2), into folder $(3)
handoff_copy = mkdir -p $(3) && \
	cp $(BUILD)/$(1)/final/$(2).gds $(BUILD)/$(1)/views/$(2).lef \
		$(foreach corner,slow typical fast,$(BUILD)/$(1)/views/$(2)_$(corner).lib) $(3)/ && \
	cp $(SIGNOFF_OUT)/$(1)/layout/final.v $(3)/$(2).v && \
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_OUT)/$(1)/parasitics/$(corner).spef $(3)/$(2)_$(corner).spef &&) \
	$(if $(filter constraints/$(2),$(handoff_sdc_dir_$(2))), \
		cp $(foreach mode,$(HANDOFF_MODES),constraints/$(2)/$(mode).sdc) $(3)/, \
		python3 scripts/handoff_sdc.py --level $(handoff_sdc_dir_$(2)) --shared constraints/$(2) --out $(3) \
			$(foreach mode,$(HANDOFF_MODES),$(mode).sdc))

# The package is put together beside $(HANDOFF) and moved in only when complete, so that a failed run leaves
# the last good package in place.
handoff:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
		test -f $$file || { echo "handoff: missing $$file"; missing=1; }; done; \
	if [ $$missing = 1 ]; then echo "handoff: no package written"; exit 1; fi
	rm -rf $(HANDOFF_STAGE)

	$(call handoff_copy,$(FIELD_LEVEL),field_tree,$(HANDOFF_STAGE)/$(FIELD_LEVEL))
	$(if $(filter constraints/field_tree,$(FIELD_SDC_DIR)), \
		cp constraints/field_tree/field_tree.sdc $(HANDOFF_STAGE)/$(FIELD_LEVEL)/, \
		python3 scripts/handoff_sdc.py --level $(FIELD_SDC_DIR) --shared constraints/field_tree \
			--out $(HANDOFF_STAGE)/$(FIELD_LEVEL) field_tree.sdc)
	$(call handoff_copy,$(TOP_LEVEL),classifier,$(HANDOFF_STAGE)/$(TOP_LEVEL))
	cp $(TOP)/ir/instances.rpt doc/power_grid.rst $(HANDOFF_STAGE)/$(TOP_LEVEL)/
	cp $(FIELD)/spares/list.csv $(HANDOFF_STAGE)/$(FIELD_LEVEL)/spare_cells.csv
	cp $(TOP)/spares/list.csv $(HANDOFF_STAGE)/$(TOP_LEVEL)/spare_cells.csv

	python3 scripts/timing_summary.py --run $(SIGNOFF_OUT)/$(FIELD_LEVEL) --out $(HANDOFF_STAGE)/$(FIELD_LEVEL)/timing_summary.csv
	python3 scripts/timing_summary.py --run $(SIGNOFF_OUT)/$(TOP_LEVEL) --out $(HANDOFF_STAGE)/$(TOP_LEVEL)/timing_summary.csv
	python3 scripts/scan_chains.py list --top field_tree --out $(HANDOFF_STAGE)/$(FIELD_LEVEL)/scan_chains.csv \
		$(SIGNOFF_OUT)/$(FIELD_LEVEL)/layout/final.v
	python3 scripts/scan_chains.py list --top classifier --out $(HANDOFF_STAGE)/$(TOP_LEVEL)/scan_chains.csv \
		$(SIGNOFF_OUT)/$(TOP_LEVEL)/layout/final.v $(SIGNOFF_OUT)/$(FIELD_LEVEL)/layout/final.v
	python3 scripts/power_summary.py --run $(SIGNOFF_OUT)/$(TOP_LEVEL) --out $(HANDOFF_STAGE)/$(TOP_LEVEL)/power.rpt
	python3 scripts/power_layout.py bumps --def $(TOP)/final/classifier.def --tech-lef $(TECH_LEF) \
		--config $(TOP_CONFIG) --outline $(TOP)/outline/outline.mk \
		--bumps $(TOP)/bumps/bumps.csv --out $(HANDOFF_STAGE)/$(TOP_LEVEL)
	python3 scripts/power_layout.py grid --def $(FIELD)/final/field_tree.def --tech-lef $(TECH_LEF) \
		--prefix grid --out $(HANDOFF_STAGE)/$(FIELD_LEVEL)
	python3 scripts/power_layout.py grid --def $(TOP)/final/classifier.def --tech-lef $(TECH_LEF) \
		--prefix grid --block field_tree --block-lef $(FIELD_VIEWS)/field_tree.lef \
		--config $(TOP_CONFIG) --outline $(TOP)/outline/outline.mk --bumps --out $(HANDOFF_STAGE)/$(TOP_LEVEL)

	python3 scripts/handoff_manifest.py --package $(HANDOFF_STAGE) --run "$(HANDOFF_RUN)" \
		--report $(FIELD_LEVEL)=$(SIGNOFF_OUT)/$(FIELD_LEVEL)/report.json --report $(TOP_LEVEL)=$(SIGNOFF_OUT)/$(TOP_LEVEL)/report.json
	rm -rf $(HANDOFF)
	mkdir -p $(dir $(HANDOFF))
	mv $(HANDOFF_STAGE) $(HANDOFF)
	@echo "handoff: package in $(HANDOFF)"

# a package with a fourth parasitics corner that no run extracted, which has to fail before anything is written
handoff_selftest:
	@if out=$$($(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF).selftest HANDOFF_CORNERS="SS TT FF XX" 2>&1); then \
		echo "selftest failed: a package without the XX parasitics was written"; exit 1; fi; \
	echo "$$out" | grep "missing .*/XX.spef" && test ! -e $(HANDOFF).selftest && \
		echo "selftest passed: the missing file is named and no package is written"
