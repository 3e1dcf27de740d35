# continuous integration steps; .ci/run runs each and counts them
CI := $(BUILD)/ci
FIELD_MACROS := fakeram7_64x256 fakeram_256x128
CI_STEPS := ci_function_field_tree ci_function_classifier ci_function_field_tree_2k ci_function_classifier_2k \
	ci_function_field_tree_1g2 ci_function_classifier_1g2 \
	ci_place_gate ci_place_gate_selftest \
	ci_equiv ci_equiv_selftest ci_early_field_tree ci_early_classifier ci_floorplan ci_floorplan_selftest \
	reset_x_sim reset_x_sim_selftest ci_scan_shift scan_shift_sim_selftest ci_slvt_share slvt_share_selftest \
	ci_picture_spares ci_metal_only_selftest ci_spares ci_spares_selftest \
	bench_core_reset_bist bench_core_reset_waiting_write bench_ring_reset_bist bench_ring_reset_waiting_write \
	bench_sweeps_selftest bench_crossing_selftest bench_core_reset_bist_1g2 bench_core_reset_waiting_write_1g2 \
	bench_ring_reset_bist_1g2 bench_ring_reset_waiting_write_1g2 \
	ci_early_field_tree_2k ci_equiv_field_tree_2k ci_floorplan_field_tree_2k ci_early_classifier_2k power_window_selftest

.PHONY: ci ci_list ci_background_list $(CI_STEPS)
ci_list:
	@echo $(CI_STEPS)

# steps that .ci/run starts beside the others, in chains joined by +
ci_background_list:
	@echo ci_function_classifier+ci_function_field_tree_2k+ci_function_field_tree_1g2 \
		ci_function_classifier_2k+ci_function_field_tree+ci_function_classifier_1g2

# bench, coverage, mutants and design rules at both levels
ci_function_field_tree:
	signoff run signoff/field_tree.toml --only lock,design,bench,coverage,mutants --out $(CI)/field_function

ci_function_classifier:
	signoff run signoff/classifier.toml --only lock,design,bench,coverage,mutants --out $(CI)/top_function

ci_function_field_tree_2k:
	signoff run signoff/field_tree_2k.toml --only lock,design,bench,coverage,mutants --out $(CI)/field_2k_function

ci_function_classifier_2k:
	signoff run signoff/classifier_2k.toml --only lock,design,bench,coverage,mutants --out $(CI)/top_2k_function

# the speed grade's bench at its own period; its coverage and mutants are those of the 4,096 levels' RTL and bench
ci_function_field_tree_1g2:
	signoff run signoff/field_tree_1g2.toml --only lock,design,bench --out $(CI)/field_1g2_function

ci_function_classifier_1g2:
	signoff run signoff/classifier_1g2.toml --only lock,design,bench --out $(CI)/top_1g2_function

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
# with a core clock of BENCH_PERIOD ns
BENCH_PERIOD ?= 0.943
BENCH_RUNS := $(BUILD)/bench_runs
BENCH_LOGS = $(BENCH_RUNS)/$(BENCH_PERIOD)
BENCH_SWEEPS := core_reset_bist core_reset_waiting_write ring_reset_bist ring_reset_waiting_write

.PHONY: $(addprefix bench_,$(BENCH_SWEEPS)) bench_sweeps_selftest
$(addprefix bench_,$(BENCH_SWEEPS)): bench_%:
	@mkdir -p $(BENCH_LOGS)
	@$(call bench_run,tb/classifier_tb.f,+test=$* +period_ns=$(BENCH_PERIOD),$(BENCH_LOGS)/$*.log) \
		|| { grep -m 20 "ERROR\|BENCH" $(BENCH_LOGS)/$*.log; tail -5 $(BENCH_LOGS)/$*.log; exit 1; }
	@grep "^note: .*sweep\|^note: the next command\|waiting write's marker\|^note: command .* ps a core cycle" \
		$(BENCH_LOGS)/$*.log | sort -u
	@tail -2 $(BENCH_LOGS)/$*.log

# the same sweeps at the core clock of the 1.20 GHz grade, read from its design description
BENCH_GRADE_PERIOD = $(shell python3 -c 'import json, sys; \
	print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' designs/classifier_1g2.json)
bench_grade_period = test -n "$(BENCH_GRADE_PERIOD)" || { echo "no core clock period in designs/classifier_1g2.json"; exit 1; }

.PHONY: $(addsuffix _1g2,$(addprefix bench_,$(BENCH_SWEEPS)))
$(addsuffix _1g2,$(addprefix bench_,$(BENCH_SWEEPS))): bench_%_1g2:
	@$(bench_grade_period)
	@$(MAKE) --no-print-directory bench_$* BENCH_PERIOD=$(BENCH_GRADE_PERIOD)

# one run of the bench with the plusargs given, as in make bench_one BENCH_ARGS="+test=lookup +seed=2"
.PHONY: bench_one
bench_one:
	@mkdir -p $(BENCH_LOGS)
	@$(call bench_run,tb/classifier_tb.f,$(BENCH_ARGS) +period_ns=$(BENCH_PERIOD),$(BENCH_LOGS)/one.log) \
		|| { grep -m 10 "ERROR" $(BENCH_LOGS)/one.log; tail -3 $(BENCH_LOGS)/one.log; exit 1; }
	@tail -1 $(BENCH_LOGS)/one.log

# the command core with its acknowledge cleared by a core reset, as it was before R16, which core_reset_bist must fail
BENCH_SELFTEST := $(BENCH_RUNS)/selftest
bench_sweeps_selftest:
	@mkdir -p $(BENCH_SELFTEST)
	@sed '0,/acknowledge <= acknowledge && request_sync;/s//acknowledge <= 1'"'"'b0;/' rtl/command_core.sv \
		> $(BENCH_SELFTEST)/command_core.sv
	@! cmp -s rtl/command_core.sv $(BENCH_SELFTEST)/command_core.sv || { echo "selftest: the command core was not changed"; exit 1; }
	@sed 's#^rtl/command_core.sv$$#$(BENCH_SELFTEST)/command_core.sv#' tb/classifier_tb.f > $(BENCH_SELFTEST)/classifier_tb.f
	@grep -q "^$(BENCH_SELFTEST)/command_core.sv$$" $(BENCH_SELFTEST)/classifier_tb.f || { echo "selftest: no changed file list"; exit 1; }
	@if $(call bench_run,$(BENCH_SELFTEST)/classifier_tb.f,+test=core_reset_bist +period_ns=$(BENCH_PERIOD),$(BENCH_SELFTEST)/core_reset_bist.log); then \
		echo "selftest failed: core_reset_bist passed on the changed command core"; exit 1; fi
	@grep -m 1 "ERROR" -A 1 $(BENCH_SELFTEST)/core_reset_bist.log
	@grep -q "BENCH FAIL" $(BENCH_SELFTEST)/core_reset_bist.log && echo "selftest passed: the changed command core fails core_reset_bist"

# a deliberate bug at the grade's period, an acknowledge raised one core cycle late from the state after FINISH,
# which the handshake check of ring_reset_bist must report while the unchanged command core passes
BENCH_CROSSING := $(BENCH_RUNS)/crossing_selftest
BENCH_LATE_CORE := $(BENCH_CROSSING)/command_core_late_acknowledge.sv
.PHONY: bench_crossing_selftest
bench_crossing_selftest:
	@$(bench_grade_period)
	@mkdir -p $(BENCH_CROSSING)
	@sed 's/|| (state == FINISH && bist_settle == 3.d0 && !request_dropped && request_sync);/|| (state == ACKNOWLEDGED \&\& request_sync);/' \
		rtl/command_core.sv > $(BENCH_LATE_CORE)
	@test "$$(diff rtl/command_core.sv $(BENCH_LATE_CORE) | grep -c '^>')" = 1 || { echo "selftest: the acknowledge was not delayed"; exit 1; }
	@sed 's#^rtl/command_core.sv$$#$(BENCH_LATE_CORE)#' tb/classifier_tb.f > $(BENCH_CROSSING)/classifier_tb.f
	@grep -q "^$(BENCH_LATE_CORE)$$" $(BENCH_CROSSING)/classifier_tb.f || { echo "selftest: no changed file list"; exit 1; }
	@$(call bench_run,tb/classifier_tb.f,+test=ring_reset_bist +period_ns=$(BENCH_GRADE_PERIOD),$(BENCH_CROSSING)/unchanged.log) \
		|| { echo "selftest failed: ring_reset_bist fails on the unchanged RTL at $(BENCH_GRADE_PERIOD) ns"; grep -m 5 "ERROR" -A 1 $(BENCH_CROSSING)/unchanged.log; exit 1; }
	@if $(call bench_run,$(BENCH_CROSSING)/classifier_tb.f,+test=ring_reset_bist +period_ns=$(BENCH_GRADE_PERIOD),$(BENCH_CROSSING)/late_acknowledge.log); then \
		echo "selftest failed: ring_reset_bist passed with the acknowledge a core cycle late"; exit 1; fi
	@grep -m 1 "ERROR" -A 1 $(BENCH_CROSSING)/late_acknowledge.log
	@grep -q "handshake ends .* ring edges in" $(BENCH_CROSSING)/late_acknowledge.log && \
		echo "selftest passed: the late acknowledge fails the handshake check at $(BENCH_GRADE_PERIOD) ns"
