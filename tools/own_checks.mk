# project checks beside sign-off: reset X, scan shift, SLVT share and clock tree, flat timing
.PHONY: reset_x_sim reset_x_sim_selftest scan_cells scan_netlist scan_shift_sim scan_shift_sim_selftest slvt_share slvt_share_selftest \
	clock_tree clock_tree_selftest clock_spare_selftest flat_inputs flat_timing flat_timing_selftest flat_timing_trial trial_timing \
	path_legs scan_en_paths scan_en_paths_selftest

OWN := $(BUILD)/own$(LEVEL_SUFFIX)
OWN_THREADS ?= 2
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(wildcard $(PROJECT_ROOT)/model/macros/*.v)
# the files of a design file, and its defines as the simulator's options
design_files = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print(" ".join([sys.argv[2] + "/" + name for name in design["files"]] + \
	["+define+" + name for name in design.get("defines", [])]))' $(PROJECT_ROOT)/designs/$(1).json $(PROJECT_ROOT))

# four-state reset simulation of the RTL: $(1) level, $(2) extra arguments, $(3) log suffix; the design file and
# the defines are the build's
RESET_X := $(OWN)/reset_x
reset_x_run = mkdir -p $(RESET_X) && $(POPPY) sim --threads $(OWN_THREADS) --seed 1 $(call design_files,$(1)$(LEVEL_SUFFIX)) \
	$(MACRO_MODELS) $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(PROJECT_ROOT)/tests/reset_x/$(1)_reset_tb.sv \
	--top $(1)_reset_tb $(2) > $(RESET_X)/$(1)$(3).log 2>&1

reset_x_sim:
	@$(call reset_x_run,classifier,,) && tail -2 $(RESET_X)/classifier.log || { tail -15 $(RESET_X)/classifier.log; exit 1; }
	@$(call reset_x_run,field_tree,,) && tail -2 $(RESET_X)/field_tree.log || { tail -15 $(RESET_X)/field_tree.log; exit 1; }

# both resets held high, so the outputs stay unknown
reset_x_expect_fail = if $(call reset_x_run,$(1),+no_reset,_selftest); then \
		echo "selftest failed: $(1) passed without a reset"; exit 1; fi; \
	grep -q "control outputs unknown" $(RESET_X)/$(1)_selftest.log || { tail -15 $(RESET_X)/$(1)_selftest.log; exit 1; }; \
	echo "selftest passed: $(1) fails without a reset"

reset_x_sim_selftest:
	@$(call reset_x_expect_fail,classifier)
	@$(call reset_x_expect_fail,field_tree)

# one run of the testbench from a file list, from the project's root: $(1) file list, $(2) plusargs, $(3) log;
# it passes when the simulator exits with 0 and the run's last line is BENCH PASS
bench_run = FLOW_HOME=$(FLOW_HOME) $(POPPY) sim --threads $(OWN_THREADS) --seed 1 -f $(1) --top classifier_tb $(2) \
	> $(3) 2>&1 && tail -1 $(3) | grep -qx "BENCH PASS"

# scan shift simulation of a stitched netlist; SCAN_ODB= with SCAN_NETLISTS takes netlists as they are
SCAN := $(OWN)/scan
SCAN_TOP ?= field_tree
SCAN_ODB ?= $(FIELD_RESULTS)/3_place.odb
SCAN_NETLISTS ?= $(SCAN)/$(SCAN_TOP).v
SCAN_CELLS := $(OWN)/cells

# $(1) folder, $(2) netlists
scan_run = python3 $(PROJECT_ROOT)/scripts/scan_chains.py trace --top $(SCAN_TOP) --out $(1) $(2) && \
	cd $(1) && $(POPPY) sim --threads $(OWN_THREADS) -nospecify -I . $(SCAN_CELLS)/*.v $(MACRO_MODELS) $(2) \
	$(PROJECT_ROOT)/tests/scan/scan_shift_tb.sv --top scan_shift_tb > sim.log 2>&1 || { tail -15 sim.log; exit 1; }; \
	cd $(PROJECT_ROOT) && python3 scripts/scan_chains.py check --out $(1)

scan_cells:
	@python3 scripts/cell_models.py --kit $(KIT_CELLS) --out $(SCAN_CELLS)

scan_netlist:
	@mkdir -p $(SCAN)
	@if [ -n "$(SCAN_ODB)" ]; then \
		test -f $(SCAN_ODB) || { echo "no database $(SCAN_ODB)"; exit 1; }; \
		STAGE_ODB=$(SCAN_ODB) STAGE_NETLIST=$(SCAN_NETLISTS) $(LAYPNR) -threads $(OWN_THREADS) -exit \
			$(PROJECT_ROOT)/scripts/write_netlist.tcl > $(SCAN)/netlist.log 2>&1 || { tail -5 $(SCAN)/netlist.log; exit 1; }; \
	fi
	@for netlist in $(SCAN_NETLISTS); do test -f $$netlist || { echo "no netlist $$netlist"; exit 1; }; done

scan_shift_sim: scan_cells scan_netlist
	@$(call scan_run,$(SCAN)/$(SCAN_TOP),$(abspath $(SCAN_NETLISTS)))

# the first scan flop of the netlist with its scan enable tied low, which has to break its chain
scan_shift_sim_selftest: scan_cells scan_netlist
	@mkdir -p $(SCAN)/selftest
	@sed '0,/\.SE([^)]*)/s//.SE(1'"'"'b0)/' $(firstword $(SCAN_NETLISTS)) > $(SCAN)/selftest/broken.v
	@if ( $(call scan_run,$(SCAN)/selftest,$(SCAN)/selftest/broken.v $(abspath $(wordlist 2,99,$(SCAN_NETLISTS)))) ) \
		> $(SCAN)/selftest/check.log 2>&1; then \
		echo "selftest failed: the broken netlist passed"; exit 1; fi
	@grep "^error:" $(SCAN)/selftest/check.log | head -3
	@grep -q "bits differ" $(SCAN)/selftest/check.log && echo "selftest passed: the broken chain is reported"

# SLVT share of the standard cells at each level, from the routed layout where it exists
SLVT_LAYOUTS ?= $(firstword $(wildcard $(FIELD)/final/field_tree.def) $(FIELD)/place/field_tree.def) \
	$(firstword $(wildcard $(TOP)/final/classifier.def) $(TOP)/place/classifier.def)

slvt_share:
	@python3 scripts/slvt_share.py $(SLVT_LAYOUTS)

slvt_share_selftest:
	@if python3 scripts/slvt_share.py tests/cases/slvt_heavy.def; then \
		echo "selftest failed: a layout of 75% SLVT passed"; exit 1; fi
	@echo "selftest passed: the SLVT-heavy layout is reported"

# clock tree figures of both levels at SS and FF, from the routed databases and sign-off's parasitics
# One corner runs in a session of its own, and the partition before the top, whose partition pins take the
# partition's own insertion delay from its figures at the same corner.
CLOCK := $(OWN)/clock
CLOCK_CORNERS ?= SS FF
CLOCK_FIELD_ODB ?= $(FIELD_RESULTS)/6_final.odb
CLOCK_TOP_ODB ?= $(TOP_ECO)/6_final.odb
CLOCK_PARASITICS ?= $(BUILD)/signoff
CLOCK_FIELD_LIBS := $(BUILD)/views/fakeram7_64x256.lib $(BUILD)/views/fakeram_256x128.lib
clock_role = $(if $(filter FF,$(1)),fast,slow)
clock_top_libs = $(BUILD)/views/fakeram7_256x256.lib $(FIELD_VIEWS)/field_tree_$(call clock_role,$(1)).lib

# $(1) level, $(2) corner, $(3) database, $(4) parasitics, $(5) views, $(6) figures, $(7) partition figures, $(8) log
clock_tree_run = READ_CORNERS=$(call clock_role,$(2)) CLOCK_CORNER=$(2) CLOCK_LEVEL=$(1) CLOCK_ODB=$(3) \
	CLOCK_BLOCK_SKEW_BUDGET=$(CLOCK_BLOCK_SKEW_BUDGET) \
	CLOCK_SPEF=$(4) CLOCK_SDC=$(if $(filter classifier,$(1)),$(TOP_SDC_DIR),$(FIELD_SDC_DIR))/func.sdc CLOCK_FIGURES=$(strip $(6)) CLOCK_PARTITION_FIGURES=$(7) \
	CLOCK_PARTITIONS="$(if $(filter classifier,$(1)),u_field_0 u_field_1 u_field_2 u_field_3)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MACRO_LIBS="$(5)" \
	$(LAYPNR) -threads $(OWN_THREADS) -exit $(PROJECT_ROOT)/scripts/clock_tree.tcl > $(8) 2>&1

# $(1) level, $(2) corner, $(3) database, $(4) views; sign-off's folder of a level carries the build's suffix
clock_out = $(CLOCK)/$(1)_$(2)
clock_tree_level = $(call clock_tree_run,$(1),$(2),$(3),$(CLOCK_PARASITICS)/$(1)$(LEVEL_SUFFIX)/parasitics/$(2).spef,$(4),\
	$(call clock_out,$(1),$(2)).tsv,$(call clock_out,field_tree,$(2)).tsv,$(call clock_out,$(1),$(2)).log) && \
	sed -n '/^clock tree of/,$$p' $(call clock_out,$(1),$(2)).log || { tail -8 $(call clock_out,$(1),$(2)).log; failed=1; }

clock_tree:
	@for input in $(CLOCK_FIELD_ODB) $(CLOCK_TOP_ODB) $(CLOCK_FIELD_LIBS) $(call clock_top_libs,SS) \
		$(call clock_top_libs,FF) $(foreach level,field_tree classifier,$(foreach corner,$(CLOCK_CORNERS),\
		$(CLOCK_PARASITICS)/$(level)$(LEVEL_SUFFIX)/parasitics/$(corner).spef)); do \
		test -f $$input || { echo "clock_tree: missing input $$input"; exit 1; }; done
	@mkdir -p $(CLOCK) && rm -f $(CLOCK)/*.tsv
	@failed=0; $(foreach corner,$(CLOCK_CORNERS), \
		$(call clock_tree_level,field_tree,$(corner),$(CLOCK_FIELD_ODB),$(CLOCK_FIELD_LIBS)); \
		$(call clock_tree_level,classifier,$(corner),$(CLOCK_TOP_ODB),$(call clock_top_libs,$(corner)));) \
	python3 scripts/clock_table.py --run "$(CLOCK_RUN)" $(CLOCK) > $(CLOCK)/table.rst || failed=1; \
	if [ $$failed = 1 ]; then echo "clock_tree: fail"; exit 1; fi; echo "clock_tree: pass, table in $(CLOCK)/table.rst"

# run name for the table of the plan
CLOCK_RUN ?= manual

# a partition whose first clock leaf carries 100 times its capacitance, and a top without the partition's figures
SLOW_LEAF = $(CLOCK)/selftest/slow_leaf
clock_tree_selftest:
	@mkdir -p $(CLOCK)/selftest
	@python3 tests/clock/slow_leaf.py $(CLOCK_PARASITICS)/$(FIELD_LEVEL)/parasitics/SS.spef $(SLOW_LEAF).spef
	@if $(call clock_tree_run,field_tree,SS,$(CLOCK_FIELD_ODB),$(SLOW_LEAF).spef,$(CLOCK_FIELD_LIBS),$(SLOW_LEAF).tsv,,$(SLOW_LEAF).log); then \
		echo "selftest failed: the slow leaf passed"; exit 1; fi
	@grep "^over budget: flops" $(SLOW_LEAF).log && echo "selftest passed: the slow leaf is reported"
	@rm -f $(SLOW_LEAF).spef
	@if $(call clock_tree_run,classifier,SS,$(CLOCK_TOP_ODB),$(CLOCK_PARASITICS)/$(TOP_LEVEL)/parasitics/SS.spef,$(call clock_top_libs,SS),$(CLOCK)/selftest/top.tsv,$(CLOCK)/selftest/absent.tsv,$(CLOCK)/selftest/top.log); then \
		echo "selftest failed: the top passed without the partition's figures"; exit 1; fi
	@grep -q "no partition figures" $(CLOCK)/selftest/top.log && \
		echo "selftest passed: the missing partition figures are reported"

# flat timing of the top and its four partitions, each partition with its own copy of the parasitics
FLAT := $(OWN)/flat
FLAT_TOP_NETLIST ?= $(TOP)/final/classifier.v
FLAT_FIELD_NETLIST ?= $(FIELD)/final/field_tree.v
FLAT_TOP_SPEF ?= $(BUILD)/signoff/$(TOP_LEVEL)/parasitics
FLAT_FIELD_SPEF ?= $(BUILD)/signoff/$(FIELD_LEVEL)/parasitics
FLAT_MODES ?= func shift bist
FLAT_SDC_DIR ?= $(TOP_SDC_DIR)
FLAT_MACRO_LIBS := $(BUILD)/views/fakeram7_64x256.lib $(BUILD)/views/fakeram_256x128.lib \
	$(BUILD)/views/fakeram7_256x256.lib
FLAT_SPEF_SLOW ?= slow
FLAT_SPEF_FAST ?= fast
FLAT_SPEF_TYPICAL ?= typical
# every mode at the three corners of sign-off
FLAT_CORNERS ?= slow typical fast
flat_spef = $(if $(filter slow,$(1)),$(FLAT_SPEF_SLOW),$(if $(filter typical,$(1)),$(FLAT_SPEF_TYPICAL),$(FLAT_SPEF_FAST)))
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_FIELD_NETLIST) $(foreach corner,$(FLAT_CORNERS),\
	$(FLAT_TOP_SPEF)/$(call flat_spef,$(corner)).spef $(FLAT_FIELD_SPEF)/$(call flat_spef,$(corner)).spef) $(FLAT_MACRO_LIBS)

# $(1) mode, $(2) SDC, $(3) log
flat_run = FLAT_TOP=classifier FLAT_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_FIELD_NETLIST)" \
	FLAT_PARTITIONS="u_field_0 u_field_1 u_field_2 u_field_3" FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_PARTITION_SPEF=$(FLAT_FIELD_SPEF) FLAT_SPEF_NAMES="slow $(FLAT_SPEF_SLOW) typical $(FLAT_SPEF_TYPICAL) fast $(FLAT_SPEF_FAST)" FLAT_SDC=$(2) FLAT_MODE=$(1) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	MACRO_LIBS="$(FLAT_MACRO_LIBS)" $(if $(FLAT_DUMP_DIR),FLAT_DUMP_DIR=$(FLAT_DUMP_DIR)) \
	$(LAYPNR) -threads $(OWN_THREADS) -exit $(PROJECT_ROOT)/scripts/flat_timing.tcl \
	> $(3) 2>&1

# $(1) inputs
flat_check_inputs = missing=0; for input in $(1); do \
		test -f $$input || { echo "flat_timing: missing input $$input"; missing=1; }; done; \
	if [ $$missing = 1 ]; then echo "flat_timing: the routed netlists, sign-off parasitics and macro views are needed"; \
		exit 1; fi

flat_inputs:
	@$(call flat_check_inputs,$(FLAT_INPUTS))

flat_modes = mkdir -p $(FLAT) && failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		READ_CORNERS=$$corner $(call flat_run,$$mode,$(FLAT_SDC_DIR)/$$mode.sdc,$(FLAT)/$${mode}_$$corner.log) || failed=1; \
		grep "^flat " $(FLAT)/$${mode}_$$corner.log || { tail -5 $(FLAT)/$${mode}_$$corner.log; failed=1; }; done; done; \
	if [ $$failed = 1 ]; then echo "flat_timing: fail"; exit 1; else echo "flat_timing: pass"; fi

flat_timing: flat_inputs
	@$(flat_modes)

# a clock of 50 ps, which no path meets, and a netlist that is not there
flat_timing_selftest: flat_inputs
	@mkdir -p $(FLAT)
	@if READ_CORNERS=slow $(call flat_run,func,$(PROJECT_ROOT)/tests/cases/flat_tight.sdc,$(FLAT)/selftest.log); then \
		echo "selftest failed: a 50 ps clock passed"; exit 1; fi
	@grep -q "negative slack" $(FLAT)/selftest.log && echo "selftest passed: the 50 ps clock fails"
	@if ( $(call flat_check_inputs,$(FLAT)/absent.v $(FLAT_INPUTS)) ) > $(FLAT)/absent.log 2>&1; then \
		echo "selftest failed: a missing netlist passed"; exit 1; fi
	@grep -q "missing input" $(FLAT)/absent.log && echo "selftest passed: the missing netlist is reported"

# a trial on the placed databases with estimated parasitics, before routed views exist
FLAT_TRIAL := $(OWN)/flat/trial
TRIAL_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
TRIAL_FIELD_ODB ?= $(FIELD_RESULTS)/3_place.odb
flat_estimate = mkdir -p $(FLAT_TRIAL)/$(1) && STAGE_ODB=$(2) STAGE_SDC=$(3) STAGE_RC=$(4) \
	STAGE_NETLIST=$(FLAT_TRIAL)/$(1)/$(1).v STAGE_SPEF_DIR=$(FLAT_TRIAL)/$(1) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	MACRO_LIBS="$(FLAT_MACRO_LIBS)" $(LAYPNR) -threads $(OWN_THREADS) -exit $(PROJECT_ROOT)/scripts/estimate_parasitics.tcl \
	> $(FLAT_TRIAL)/$(1)/estimate.log 2>&1 || { tail -5 $(FLAT_TRIAL)/$(1)/estimate.log; exit 1; }

flat_timing_trial: FLAT = $(FLAT_TRIAL)
flat_timing_trial: FLAT_TOP_NETLIST = $(FLAT_TRIAL)/classifier/classifier.v
flat_timing_trial: FLAT_FIELD_NETLIST = $(FLAT_TRIAL)/field_tree/field_tree.v
flat_timing_trial: FLAT_TOP_SPEF = $(FLAT_TRIAL)/classifier
flat_timing_trial: FLAT_FIELD_SPEF = $(FLAT_TRIAL)/field_tree
# the estimate is written at the slow and fast corners
flat_timing_trial: FLAT_CORNERS = slow fast
flat_timing_trial:
	@$(call flat_estimate,field_tree,$(TRIAL_FIELD_ODB),$(FIELD_SDC_DIR)/func.sdc,flow/field_tree/rc.tcl)
	@$(call flat_estimate,classifier,$(TRIAL_TOP_ODB),$(TOP_SDC_DIR)/func.sdc,$(FLOW_HOME)/platforms/asap7/setRC.tcl)
	@$(call flat_check_inputs,$(FLAT_INPUTS))
	@$(flat_modes)

# a routed partition in which the register nearest to a spare flop is renamed as a spare: its clock is on a leaf
# net, so the check has to count it among the flops and leave out only the spare flops on tie nets
SPARE_FLOP = $(CLOCK)/selftest/spare_flop
clock_spare_selftest:
	@mkdir -p $(SPARE_FLOP)
	@SPARE_FLOP_ODB=$(CLOCK_FIELD_ODB) SPARE_FLOP_OUT=$(SPARE_FLOP)/field_tree.odb \
		$(LAYPNR) -exit $(PROJECT_ROOT)/tests/clock/spare_flop_in_use.tcl > $(SPARE_FLOP)/rename.log 2>&1 \
		|| { tail -5 $(SPARE_FLOP)/rename.log; exit 1; }
	@python3 tests/clock/renamed_register.py "$$(sed -n 's/^renamed register: //p' $(SPARE_FLOP)/rename.log)" \
		spare_c99_flop_0 $(CLOCK_PARASITICS)/$(FIELD_LEVEL)/parasitics/SS.spef $(SPARE_FLOP)/SS.spef
	@$(call clock_tree_run,field_tree,SS,$(SPARE_FLOP)/field_tree.odb,$(SPARE_FLOP)/SS.spef,$(CLOCK_FIELD_LIBS),$(SPARE_FLOP)/figures.tsv,,$(SPARE_FLOP)/clock.log) \
		|| { tail -5 $(SPARE_FLOP)/clock.log; exit 1; }
	@spares=$$(sed -n 's/^spare flops on tie nets: //p' $(SPARE_FLOP)/rename.log); \
	grep -qx "spare flops left out: $$spares" $(SPARE_FLOP)/clock.log || { \
		echo "selftest failed: the renamed register on a clock net was left out"; grep "spare flops left out" $(SPARE_FLOP)/clock.log; exit 1; }; \
	echo "selftest passed: $$spares spare flops on tie nets left out, the renamed register counted"

# clock tree of a level from the tree builder's log, one row a clock net: $(1) log, $(2) table
cts_tree_table = ( test -f $(1) || { echo "no tree builder log $(1)" >&2; exit 1; }; \
	awk 'BEGIN { OFS = "\t"; print "net", "levels", "latency_min_ps", "latency_max_ps", "skew_ps" } \
	/^\[INFO CTS-00(10|98)\] +Clock net "/ { split($$0, part, "\""); net = part[2]; \
		if (!(net in levels)) { order[++count] = net; levels[net] = latency[net] = "" } next } \
	/^\[INFO CTS-0017\]/ { value = $$NF; sub(/\.$$/, "", value); \
		if (net == "" || levels[net] != "" || value !~ /^[0-9]+$$/) bad = bad "\n" FNR ": " $$0; \
		else levels[net] = value; next } \
	/^\[INFO CTS-0901\]/ { if (net == "" || latency[net] != "" || $$3 != "Latency" || $$5 != "-" || $$8 != "skew" || \
		$$4 !~ /^[0-9.]+$$/ || $$6 !~ /^[0-9.]+$$/ || $$9 !~ /^[0-9.]+$$/) bad = bad "\n" FNR ": " $$0; \
		else latency[net] = $$4 OFS $$6 OFS $$9; next } \
	END { failed = 0; if (bad != "") { print FILENAME ": cannot read" bad > "/dev/stderr"; failed = 1 } \
		if (!count) { print FILENAME ": no clock net" > "/dev/stderr"; failed = 1 } \
		for (i = 1; i <= count; i++) { net = order[i]; \
			if (levels[net] == "") { print FILENAME ": no level line for " net > "/dev/stderr"; failed = 1 } \
			if (latency[net] == "") { print FILENAME ": no latency line for " net > "/dev/stderr"; failed = 1 } \
			if (!failed) print net, levels[net], latency[net] } \
		exit failed }' $(1) > $(2).part && mv $(2).part $(2) || { rm -f $(2).part; exit 1; } )

# the table has to refuse a log without its first level line, and a log that is not there: $(1) log, $(2) folder
cts_tree_selftest = mkdir -p $(2) && $(call cts_tree_table,$(1),$(2)/good.tsv) && \
	sed '0,/^\[INFO CTS-0017\]/{/^\[INFO CTS-0017\]/d}' $(1) > $(2)/no_level.log && \
	if $(call cts_tree_table,$(2)/no_level.log,$(2)/no_level.tsv) 2> $(2)/no_level.err; then \
		echo "selftest failed: a log without a level line passed"; exit 1; fi && \
	{ grep -q "no level line for" $(2)/no_level.err || { cat $(2)/no_level.err; exit 1; }; } && \
	echo "selftest passed: $$(cat $(2)/no_level.err)" && \
	if $(call cts_tree_table,$(2)/absent.log,$(2)/absent.tsv) 2> $(2)/absent.err; then \
		echo "selftest failed: a missing log passed"; exit 1; fi && \
	{ grep -q "no tree builder log" $(2)/absent.err || { cat $(2)/absent.err; exit 1; }; } && \
	echo "selftest passed: $$(cat $(2)/absent.err)"

# the top's flops at both ends of the FF spread on sign-off's parasitics, and their clock paths stage by stage at
# FF and at SS
CLOCK_EXTREMES := $(OWN)/clock_extremes
clock_extremes_run = READ_CORNERS=$(call clock_role,$(1)) CLOCK_ODB=$(CLOCK_TOP_ODB) \
	CLOCK_SPEF=$(CLOCK_PARASITICS)/$(TOP_LEVEL)/parasitics/$(1).spef CLOCK_SDC=$(TOP_SDC_DIR)/func.sdc \
	CLOCK_NAME=clk CLOCK_DUMP=$(CLOCK_EXTREMES)/$(1).tsv CLOCK_TRACE="$(2)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	MACRO_LIBS="$(call clock_top_libs,$(1))" $(LAYPNR) -threads $(OWN_THREADS) -exit \
	$(PROJECT_ROOT)/scripts/clock_extremes.tcl > $(CLOCK_EXTREMES)/$(1).log 2>&1 || { tail -5 $(CLOCK_EXTREMES)/$(1).log; exit 1; }

clock_extremes:
	@mkdir -p $(CLOCK_EXTREMES)
	@$(call clock_extremes_run,FF,)
	@$(call clock_extremes_run,SS,$$( (head -5 $(CLOCK_EXTREMES)/FF.tsv; tail -5 $(CLOCK_EXTREMES)/FF.tsv) | cut -f1 | tr '\n' ' '))
	@for corner in FF SS; do echo "== $$corner"; sed -n '/ flops, /,$$p' $(CLOCK_EXTREMES)/$$corner.log; done

# a level at placement, after its tree, with parasitics estimated from placement: setup and hold in func and bist,
# the worst setup paths grouped by cause, and each memory's pair of paths; TRIAL_PERIODS retimes func at SS at
# other core periods (make trial_timing GRADE=1g2 FIELD_VIEWS=build/field_tree_1g2/trial_views)
TRIAL := $(OWN)/trial
TRIAL_FIELD_STAGE ?= $(FIELD_RESULTS)/4_cts.odb
TRIAL_TOP_STAGE ?= $(TOP_RESULTS)/4_cts.odb
TRIAL_PERIODS ?=
TRIAL_CASES := func:slow bist:slow func:fast
trial_libs = $(if $(filter field_tree,$(1)),$(CLOCK_FIELD_LIBS),$(FIELD_VIEWS)/field_tree_$(2).lib $(BUILD)/views/fakeram7_256x256.lib)
trial_memories = $(if $(filter field_tree,$(1)),*u_ram,u_rule.u_rule_ram*.u_ram)
trial_sdc_dir = $(if $(filter field_tree,$(1)),$(FIELD_SDC_DIR),$(TOP_SDC_DIR))
trial_stage = $(if $(filter field_tree,$(1)),$(TRIAL_FIELD_STAGE),$(TRIAL_TOP_STAGE))

# $(1) level, $(2) mode, $(3) corner, $(4) constraints, $(5) name of the run, $(6) period or nothing
trial_run = READ_CORNERS=$(3) STAGE_MODE=$(2) STAGE_ODB=$(call trial_stage,$(1)) STAGE_SDC=$(4) \
	STAGE_RC=flow/$(1)/rc.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MACRO_LIBS="$(call trial_libs,$(1),$(3))" \
	STAGE_MEMORIES="$(call trial_memories,$(1))" STAGE_MEMORY_BIST="*u_bist*" $(if $(6),STAGE_PERIOD=$(6)) \
	STAGE_DUMP=$(TRIAL)/$(1)/$(5).tsv STAGE_DUMP_COUNT=4000 \
	$(LAYPNR) -threads $(OWN_THREADS) -exit $(PROJECT_ROOT)/scripts/trial_timing.tcl > $(TRIAL)/$(1)/$(5).log 2>&1 \
	&& grep "^trial\|^memory" $(TRIAL)/$(1)/$(5).log || { tail -5 $(TRIAL)/$(1)/$(5).log; exit 1; }

trial_timing:
	@for input in $(TRIAL_FIELD_STAGE) $(TRIAL_TOP_STAGE) $(CLOCK_FIELD_LIBS) $(call trial_libs,classifier,slow) \
		$(call trial_libs,classifier,fast); do test -f $$input || { echo "trial_timing: missing input $$input"; exit 1; }; done
	@$(foreach level,field_tree classifier,mkdir -p $(TRIAL)/$(level) && \
		$(foreach case,$(TRIAL_CASES),$(call trial_run,$(level),$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(call trial_sdc_dir,$(level))/$(word 1,$(subst :, ,$(case))).sdc,$(subst :,_,$(case))) &&) \
		python3 scripts/trial_groups.py $(level) $(TRIAL)/$(level)/func_slow.tsv > $(TRIAL)/$(level)/groups.txt && \
		cat $(TRIAL)/$(level)/groups.txt && \
		$(foreach period,$(TRIAL_PERIODS),$(call trial_run,$(level),func,slow,constraints/$(level)/func.sdc,func_slow_$(period),$(period)) &&) true;)

# the worst setup and hold path through each leg of the cell that drives one endpoint, on the routed netlists and
# sign-off's parasitics, a mode and a corner a session (scripts/path_legs.tcl); PATH_LEGS_ZERO names cells whose
# arcs are also timed at zero delay, for the estimate without them
PATH_LEGS := $(OWN)/path_legs
PATH_LEGS_MODES ?= func bist
path_legs: flat_inputs
	@test -n "$(PATH_LEGS_TO)" || { echo "path_legs: name the endpoint pin in PATH_LEGS_TO"; exit 1; }
	@mkdir -p $(PATH_LEGS) && for mode in $(PATH_LEGS_MODES); do for corner in slow fast; do \
		PATH_LEGS_TO="$(PATH_LEGS_TO)" PATH_LEGS_THROUGH="$(PATH_LEGS_THROUGH)" PATH_LEGS_ZERO="$(PATH_LEGS_ZERO)" \
		READ_CORNERS=$$corner FLAT_TOP=classifier FLAT_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_FIELD_NETLIST)" \
		FLAT_PARTITIONS="u_field_0 u_field_1 u_field_2 u_field_3" FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
		FLAT_PARTITION_SPEF=$(FLAT_FIELD_SPEF) FLAT_SPEF_NAMES="slow $(FLAT_SPEF_SLOW) typical $(FLAT_SPEF_TYPICAL) fast $(FLAT_SPEF_FAST)" \
		FLAT_SDC=$(FLAT_SDC_DIR)/$$mode.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
		$(LAYPNR) -threads $(OWN_THREADS) -exit $(PROJECT_ROOT)/scripts/path_legs.tcl > $(PATH_LEGS)/$${mode}_$$corner.log 2>&1 || \
		{ tail -5 $(PATH_LEGS)/$${mode}_$$corner.log; echo "path_legs: fail at $$mode $$corner"; exit 1; }; \
		grep "^leg\|^legs" $(PATH_LEGS)/$${mode}_$$corner.log; done; done

# paths from scan_en in shift mode on sign-off's netlists and parasitics, at SS and FF, one corner a session
# (scripts/scan_en_paths.tcl): the partition alone, the top alone with the partition's timing views, and the
# flat block. SCAN_EN_SDC_COMMIT takes the constraints of that commit, for the record of an earlier state.
SCAN_EN := $(OWN)/scan_en$(if $(SCAN_EN_SDC_COMMIT),_$(SCAN_EN_SDC_COMMIT))
SCAN_EN_SDC_ROOT := $(if $(SCAN_EN_SDC_COMMIT),$(SCAN_EN)/sdc,$(PROJECT_ROOT))
SCAN_EN_FIELD_NETLIST = $(SIGNOFF_OUT)/$(FIELD_LEVEL)/layout/final.v
SCAN_EN_TOP_NETLIST = $(SIGNOFF_OUT)/$(TOP_LEVEL)/layout/final.v
SCAN_EN_FIELD_SPEF = $(SIGNOFF_OUT)/$(FIELD_LEVEL)/parasitics
SCAN_EN_TOP_SPEF = $(SIGNOFF_OUT)/$(TOP_LEVEL)/parasitics
# $(1) label, $(2) corner, $(3) kit corner, $(4) netlists, $(5) top module, $(6) parasitics, $(7) SDC, $(8) libraries,
# $(9) partition settings
scan_en_run = mkdir -p $(SCAN_EN) && SCAN_EN_LABEL=$(1) READ_CORNERS=$(2) SCAN_EN_NETLISTS="$(4)" SCAN_EN_TOP=$(5) \
	SCAN_EN_SPEF=$(6)/$(3).spef SCAN_EN_SDC=$(7) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MACRO_LIBS="$(8)" $(9) \
	$(LAYPNR) -threads $(OWN_THREADS) -exit $(PROJECT_ROOT)/scripts/scan_en_paths.tcl > $(SCAN_EN)/$(1)_$(2).log 2>&1; \
	status=$$?; grep "^scan_en\|^No paths" $(SCAN_EN)/$(1)_$(2).log || tail -5 $(SCAN_EN)/$(1)_$(2).log; \
	test $$status = 0 || failed=1
scan_en_paths:
	@for input in $(SCAN_EN_FIELD_NETLIST) $(SCAN_EN_TOP_NETLIST) $(foreach corner,SS FF,$(SCAN_EN_FIELD_SPEF)/$(corner).spef \
		$(SCAN_EN_TOP_SPEF)/$(corner).spef) $(foreach corner,slow fast,$(FIELD_VIEWS)/field_tree_$(corner).lib) \
		$(FLAT_MACRO_LIBS); do test -f $$input || { echo "scan_en_paths: missing input $$input"; exit 1; }; done
	@$(if $(SCAN_EN_SDC_COMMIT),rm -rf $(SCAN_EN)/sdc && mkdir -p $(SCAN_EN)/sdc && \
		git -C $(PROJECT_ROOT) archive $(SCAN_EN_SDC_COMMIT) constraints | tar -x -C $(SCAN_EN)/sdc &&) true
	@failed=0; for pair in slow:SS fast:FF; do corner=$${pair%%:*}; kit=$${pair##*:}; \
		$(call scan_en_run,partition,$$corner,$$kit,$(SCAN_EN_FIELD_NETLIST),field_tree,$(SCAN_EN_FIELD_SPEF),$(SCAN_EN_SDC_ROOT)/$(FIELD_SDC_DIR)/shift.sdc,$(FLAT_MACRO_LIBS)); \
		$(call scan_en_run,top,$$corner,$$kit,$(SCAN_EN_TOP_NETLIST),classifier,$(SCAN_EN_TOP_SPEF),$(SCAN_EN_SDC_ROOT)/$(TOP_SDC_DIR)/shift.sdc,$(FLAT_MACRO_LIBS) $(FIELD_VIEWS)/field_tree_$$corner.lib); \
		$(call scan_en_run,flat,$$corner,$$kit,$(SCAN_EN_TOP_NETLIST) $(SCAN_EN_FIELD_NETLIST),classifier,$(SCAN_EN_TOP_SPEF),$(SCAN_EN_SDC_ROOT)/$(TOP_SDC_DIR)/shift.sdc,$(FLAT_MACRO_LIBS),SCAN_EN_PARTITIONS="u_field_0 u_field_1 u_field_2 u_field_3" SCAN_EN_PARTITION_SPEF=$(SCAN_EN_FIELD_SPEF)/$$kit.spef); \
		done; if [ $$failed = 1 ]; then echo "scan_en_paths: fail"; exit 1; else echo "scan_en_paths: pass"; fi

# the constraints of release 1.6, whose shift mode held scan_en at 1, must fail with no timed path
SCAN_EN_BEFORE ?= e208e77
scan_en_paths_selftest:
	@if $(MAKE) --no-print-directory scan_en_paths SCAN_EN_SDC_COMMIT=$(SCAN_EN_BEFORE) > $(OWN)/scan_en_selftest.log 2>&1; then \
		echo "selftest failed: scan_en held at 1 passed"; exit 1; fi
	@grep -q "no timed path" $(OWN)/scan_en_selftest.log && grep -q "^No paths found" $(OWN)/scan_en_$(SCAN_EN_BEFORE)/partition_fast.log \
		&& echo "selftest passed: with scan_en held at 1 no path from it is timed, and the check fails"
