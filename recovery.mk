# power, hold buffer and clock tree figures of both levels, the tables that the recovery pass compares
.PHONY: recovery_figures recovery_selftest tree_path tree_path_selftest

RECOVERY ?= $(BUILD)/recovery
RECOVERY_SIGNOFF ?= $(BUILD)/signoff
RECOVERY_CLOCK ?= $(CLOCK)
# the block's flops on clk at SS and FF: 27 ps in the 4,096 build and its speed grade (Plan, section Clock and power
# recovery), the levels' own 30 ps in the derivative
CLOCK_BLOCK_SKEW_BUDGET ?= $(if $(filter _2k,$(LEVEL_SUFFIX)),30.0,27.0)
tree_log = $(BUILD)/$(1)/orfs/logs/asap7/$(2)/base/4_1_cts.log

# $(1) level, $(2) design
# A level's tables are removed when one of its scripts fails, so that no table of an earlier run is left beside it.
recovery_level = rm -rf $(RECOVERY)/$(1) && mkdir -p $(RECOVERY)/$(1) && \
	python3 scripts/power_breakdown.py $(RECOVERY_SIGNOFF)/$(1) --build $(BUILD) > $(RECOVERY)/$(1)/power.rst && \
	python3 scripts/hold_classes.py $(RECOVERY_SIGNOFF)/$(1) --build $(BUILD) > $(RECOVERY)/$(1)/hold.rst && \
	$(call cts_tree_table,$(call tree_log,$(1),$(2)),$(RECOVERY)/$(1)/tree.tsv) && \
	python3 scripts/tree_figures.py --tree $(RECOVERY)/$(1)/tree.tsv --clock $(RECOVERY_CLOCK) --design $(2) \
		--level $(1) > $(RECOVERY)/$(1)/tree.rst || \
	{ rm -rf $(RECOVERY)/$(1); echo "recovery_figures: fail at $(1)"; exit 1; }

recovery_figures:
	@$(call recovery_level,$(FIELD_LEVEL),field_tree)
	@$(call recovery_level,$(TOP_LEVEL),classifier)
	@echo "recovery_figures: pass, tables in $(RECOVERY)/$(FIELD_LEVEL) and $(RECOVERY)/$(TOP_LEVEL)"

recovery_selftest:
	@python3 tests/recovery/selftest.py power
	@python3 tests/recovery/selftest.py hold
	@python3 tests/recovery/selftest.py tree
	@$(call cts_tree_selftest,$(call tree_log,$(FIELD_LEVEL),field_tree),$(RECOVERY)/selftest)

# the partition's clock-tree paths, early and late, against release 1.0's views entry by entry at SS and FF
# The references are extracted from release 1.0's committed views; the derivative has no such release.
TREE_PATH_REFERENCE := views/reference
tree_path:
	@test "$(LEAF)" = 4096 || { echo "tree_path: the 2,048 build has no release 1.0 view to compare with"; exit 1; }
	@python3 scripts/tree_path_compare.py compare $(FIELD_VIEWS)/field_tree_slow.lib \
		--reference $(TREE_PATH_REFERENCE)/field_tree_slow.tree_path.txt --corner SS
	@python3 scripts/tree_path_compare.py compare $(FIELD_VIEWS)/field_tree_fast.lib \
		--reference $(TREE_PATH_REFERENCE)/field_tree_fast.tree_path.txt --corner FF

# a reference with one late entry 1 ps under the view, which the comparison has to fail
tree_path_selftest:
	@mkdir -p $(RECOVERY)/selftest
	@python3 scripts/tree_path_compare.py extract $(FIELD_VIEWS)/field_tree_fast.lib --source "the view under test" \
		| awk '$$1 == "max" && $$2 == "rise" && $$3 == "20" { $$4 = $$4 - 1 } { print }' > $(RECOVERY)/selftest/tree_path.txt
	@if python3 scripts/tree_path_compare.py compare $(FIELD_VIEWS)/field_tree_fast.lib \
		--reference $(RECOVERY)/selftest/tree_path.txt --corner FF > $(RECOVERY)/selftest/tree_path.log; then \
		echo "selftest failed: a view 1 ps over its reference passed"; exit 1; fi
	@grep "^tree_path: fail" $(RECOVERY)/selftest/tree_path.log && echo "selftest passed: the entry 1 ps over is reported"
