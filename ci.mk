# continuous integration steps; .ci/run runs each and counts them
CI := $(BUILD)/ci
FIELD_MACROS := fakeram7_64x256 fakeram_256x128
CI_STEPS := ci_function_field_tree ci_function_classifier ci_function_field_tree_2k ci_function_classifier_2k \
	ci_place_gate ci_place_gate_selftest \
	ci_equiv ci_equiv_selftest ci_early_field_tree ci_early_classifier ci_floorplan ci_floorplan_selftest \
	reset_x_sim reset_x_sim_selftest ci_scan_shift scan_shift_sim_selftest ci_slvt_share slvt_share_selftest \
	ci_picture_spares ci_metal_only_selftest ci_spares ci_spares_selftest \
	bench_core_reset_bist bench_core_reset_waiting_write bench_ring_reset_bist bench_ring_reset_waiting_write \
	bench_sweeps_selftest ci_early_field_tree_2k ci_equiv_field_tree_2k ci_floorplan_field_tree_2k \
	ci_early_classifier_2k power_window_selftest

.PHONY: ci ci_list ci_background_list $(CI_STEPS)
ci_list:
	@echo $(CI_STEPS)

# steps that .ci/run starts beside the others, in chains joined by +
ci_background_list:
	@echo ci_function_classifier+ci_function_field_tree_2k ci_function_classifier_2k+ci_function_field_tree

# bench, coverage, mutants and design rules at both levels
ci_function_field_tree:
	signoff run signoff/field_tree.toml --only lock,design,bench,coverage,mutants --out $(CI)/field_function

ci_function_classifier:
	signoff run signoff/classifier.toml --only lock,design,bench,coverage,mutants --out $(CI)/top_function

ci_function_field_tree_2k:
	signoff run signoff/field_tree_2k.toml --only lock,design,bench,coverage,mutants --out $(CI)/field_2k_function

ci_function_classifier_2k:
	signoff run signoff/classifier_2k.toml --only lock,design,bench,coverage,mutants --out $(CI)/top_2k_function

# partition flow through global placement
ci_place_gate: field_tree_place
	@mkdir -p $(CI)
	$(call placed_gate,$(FIELD_RESULTS)/3_place.odb,constraints/field_tree/func.sdc,$(FIELD_MACROS),$(CI)/place_gate.json)

ci_place_gate_selftest: field_tree_place
	@mkdir -p $(CI)
	! $(call placed_gate,$(FIELD_RESULTS)/3_place.odb,tests/cases/unmatched_port.sdc,$(FIELD_MACROS),$(CI)/place_gate_bad.json)

ci_equiv: field_tree_place
	$(MAKE) --no-print-directory field_tree_equiv

ci_equiv_selftest: field_tree_place
	$(MAKE) --no-print-directory field_tree_equiv_selftest

# constraints and taps before routing
ci_early_field_tree: field_tree_place
	signoff run signoff/field_tree.toml --early $(FIELD)/place/field_tree.def --out $(CI)/field_early

ci_early_classifier: classifier_synth
	signoff run signoff/classifier.toml --early $(TOP)/synth/classifier.v --out $(CI)/top_early

# the derivative partition through placement: constraints and taps, and the placed netlist against its RTL
ci_early_field_tree_2k:
	$(MAKE) --no-print-directory field_tree_place LEAF=2048
	signoff run signoff/field_tree_2k.toml --early $(BUILD)/field_tree_2k/place/field_tree.def --out $(CI)/field_2k_early

ci_equiv_field_tree_2k:
	$(MAKE) --no-print-directory field_tree_place LEAF=2048
	$(MAKE) --no-print-directory field_tree_equiv LEAF=2048

ci_floorplan_field_tree_2k:
	$(MAKE) --no-print-directory field_tree_check LEAF=2048

ci_early_classifier_2k:
	$(MAKE) --no-print-directory classifier_synth LEAF=2048
	signoff run signoff/classifier_2k.toml --early $(BUILD)/classifier_2k/synth/classifier.v --out $(CI)/top_2k_early

# floorplan and scan targets
ci_floorplan: field_tree_check

ci_floorplan_selftest: field_tree_place
	$(MAKE) --no-print-directory field_tree_check_selftest

# scan shift through every chain of the placed partition
ci_scan_shift: field_tree_place
	$(MAKE) --no-print-directory scan_shift_sim

# SLVT share of the placed partition
ci_slvt_share: field_tree_place
	$(MAKE) --no-print-directory slvt_share SLVT_LAYOUTS=$(FIELD)/place/field_tree.def

# spare clusters in the partition's picture, drawn from the partition with its tree and spares
ci_picture_spares: field_tree_cts
	$(MAKE) --no-print-directory field_tree_picture_selftest PICTURE_TEST_DEF=$(FIELD)/cts/field_tree.def

# spare cells of the partition, placed after its tree
ci_spares: field_tree_cts
	python3 scripts/spare_cells.py check --def $(FIELD)/cts/field_tree.def --placed-def $(FIELD)/cts/field_tree.def \
		--plan $(FIELD)/spares/plan.csv --lef $(SPARE_LEFS)

ci_spares_selftest: field_tree_cts
	$(MAKE) --no-print-directory spare_check_selftest SPARE_SELFTEST_DEF=$(FIELD)/cts/field_tree.def

# metal-only check on layouts built from the kit's cells
ci_metal_only_selftest:
	$(MAKE) --no-print-directory metal_only_selftest

# the floorplan check on a copy of the placed partition with one level-3 memory turned, which it has to fail
field_tree_check_selftest: field_tree_place
	@mkdir -p $(FIELD)/check
	@sed '0,/\(u_sram_high.u_ram fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) S ;/s//\1 N ;/' \
		$(FIELD)/place/field_tree.def > $(FIELD)/check/turned_macro.def
	@! cmp -s $(FIELD)/place/field_tree.def $(FIELD)/check/turned_macro.def || { echo "selftest: no memory was turned"; exit 1; }
	@if FLOORPLAN_DEF=$(FIELD)/check/turned_macro.def FLOORPLAN_CONFIG=$(FIELD_CONFIG) \
		openroad -exit -no_splash scripts/check_floorplan.tcl > $(FIELD)/check/selftest.log 2>&1; then \
		echo "selftest failed: a turned memory passed"; exit 1; fi
	@grep "FAIL.*level-3 pair" $(FIELD)/check/selftest.log && echo "selftest passed: the turned memory is reported"

# reset sweeps that the design description's twelve runs have no room for, each a run of the bench in the simulator
BENCH_RUNS := $(BUILD)/bench_runs
BENCH_SWEEPS := core_reset_bist core_reset_waiting_write ring_reset_bist ring_reset_waiting_write

.PHONY: $(addprefix bench_,$(BENCH_SWEEPS)) bench_sweeps_selftest
$(addprefix bench_,$(BENCH_SWEEPS)): bench_%:
	@mkdir -p $(BENCH_RUNS)
	@$(call bench_run,tb/classifier_tb.f,+test=$* +period_ns=0.943,$(BENCH_RUNS)/$*.log) \
		|| { grep -m 20 "ERROR\|BENCH" $(BENCH_RUNS)/$*.log; tail -5 $(BENCH_RUNS)/$*.log; exit 1; }
	@grep "^note: .*sweep\|^note: the next command\|waiting write's marker" $(BENCH_RUNS)/$*.log | sort -u
	@tail -2 $(BENCH_RUNS)/$*.log

# one run of the bench with the plusargs given, as in make bench_one BENCH_ARGS="+test=lookup +seed=2"
.PHONY: bench_one
bench_one:
	@mkdir -p $(BENCH_RUNS)
	@$(call bench_run,tb/classifier_tb.f,$(BENCH_ARGS) +period_ns=0.943,$(BENCH_RUNS)/one.log) \
		|| { grep -m 10 "ERROR" $(BENCH_RUNS)/one.log; tail -3 $(BENCH_RUNS)/one.log; exit 1; }
	@tail -1 $(BENCH_RUNS)/one.log

# the command core with its acknowledge cleared by a core reset, as it was before R16, which core_reset_bist must fail
BENCH_SELFTEST := $(BENCH_RUNS)/selftest
bench_sweeps_selftest:
	@mkdir -p $(BENCH_SELFTEST)
	@sed '0,/acknowledge <= acknowledge && request_sync;/s//acknowledge <= 1'"'"'b0;/' rtl/command_core.sv \
		> $(BENCH_SELFTEST)/command_core.sv
	@! cmp -s rtl/command_core.sv $(BENCH_SELFTEST)/command_core.sv || { echo "selftest: the command core was not changed"; exit 1; }
	@sed 's#^rtl/command_core.sv$$#$(BENCH_SELFTEST)/command_core.sv#' tb/classifier_tb.f > $(BENCH_SELFTEST)/classifier_tb.f
	@grep -q "^$(BENCH_SELFTEST)/command_core.sv$$" $(BENCH_SELFTEST)/classifier_tb.f || { echo "selftest: no changed file list"; exit 1; }
	@if $(call bench_run,$(BENCH_SELFTEST)/classifier_tb.f,+test=core_reset_bist +period_ns=0.943,$(BENCH_SELFTEST)/core_reset_bist.log); then \
		echo "selftest failed: core_reset_bist passed on the changed command core"; exit 1; fi
	@grep -m 1 "ERROR" -A 1 $(BENCH_SELFTEST)/core_reset_bist.log
	@grep -q "BENCH FAIL" $(BENCH_SELFTEST)/core_reset_bist.log && echo "selftest passed: the changed command core fails core_reset_bist"
