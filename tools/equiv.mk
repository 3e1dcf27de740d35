.PHONY: field_tree_equiv_inputs field_tree_equiv field_tree_equiv_selftest classifier_equiv classifier_equiv_layout

EQ = $(BUILD)/eq$(LEVEL_SUFFIX)
EQ_THREADS ?= $(TOOL_THREADS)
EQ_BUDGET_S ?= 1800
EQ_RTL_FILES ?= $(RTL_FILES)
EQ_DEFINES = $(addprefix -D ,$(RTL_DEFINES))
EQ_RUN = EQCHECK=$(EQCHECK) EQ_THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) $(PROJECT_ROOT)/tools/equiv_run.sh

# libraries as in synthesis
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(EQ_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib))

# field partition, placed
# the check reads the database of the last placement step, so run field_tree_place first
FIELD_EQ = $(EQ)/field_tree
FIELD_EQ_ODB ?= $(FIELD_RESULTS)/3_place.odb
FIELD_EQ_STAGES ?= $(FIELD)/synth/stages
FIELD_EQ_LIBS = $(EQ_CELL_LIBS) $(EQ_LIB_DIR)/fakeram7_64x256.lib $(EQ_LIB_DIR)/fakeram_256x128.lib

field_tree_equiv_inputs:
	@test -f $(FIELD_EQ_ODB) || (echo "no placed database $(FIELD_EQ_ODB), run make field_tree_place"; exit 1)
	@test -d $(FIELD_EQ_STAGES) || (echo "no synthesis stages in $(FIELD_EQ_STAGES)"; exit 1)
	rm -rf $(FIELD_EQ)/in && mkdir -p $(FIELD_EQ)/in
	STAGE_ODB=$(FIELD_EQ_ODB) STAGE_NETLIST=$(FIELD_EQ)/field_tree.v CHECK_NETLIST=$(FIELD_EQ)/in/field_tree.v \
		$(LAYPNR) -exit $(PROJECT_ROOT)/tools/equiv_netlist.tcl > $(FIELD_EQ)/netlist.log 2>&1 \
		|| (tail -20 $(FIELD_EQ)/netlist.log; exit 1)
	$(GATESYN) ref --top field_tree $(addprefix --lib ,$(FIELD_EQ_LIBS)) --remove-port scan_out \
		--threads $(EQ_THREADS) --findings $(FIELD_EQ)/ref.findings -o $(FIELD_EQ)/in/ref.v $(EQ_DEFINES) $(EQ_RTL_FILES) \
		> $(FIELD_EQ)/ref.log 2>&1 || (tail -20 $(FIELD_EQ)/ref.log; exit 1)
	cp -r $(FIELD_EQ_STAGES) $(FIELD_EQ)/in/stages

field_tree_equiv: field_tree_equiv_inputs
	$(EQ_RUN) $(FIELD_EQ) field_tree clk "scan_en: 0" in/stages in/ref.v in/field_tree.v in/ref.v.boxes \
		$(FIELD_EQ_LIBS)

# the same check on a copy with one gate of the level 2 decoder inverted, which has to come out different
FIELD_EQ_BROKEN = $(EQ)/field_tree_selftest

field_tree_equiv_selftest: field_tree_equiv_inputs
	rm -rf $(FIELD_EQ_BROKEN) && mkdir -p $(FIELD_EQ_BROKEN)/in
	cp -r $(FIELD_EQ)/in/ref.v $(FIELD_EQ)/in/ref.v.boxes $(FIELD_EQ)/in/stages $(FIELD_EQ_BROKEN)/in/
	python3 $(PROJECT_ROOT)/tools/equiv_break.py --source 'raw2_e6[' $(FIELD_EQ)/in/field_tree.v \
		$(FIELD_EQ_BROKEN)/in/field_tree.v
	@$(EQ_RUN) $(FIELD_EQ_BROKEN) field_tree clk "scan_en: 0" in/stages in/ref.v in/field_tree.v in/ref.v.boxes \
		$(FIELD_EQ_LIBS); status=$$?; \
	if [ $$status -eq 1 ]; then \
		echo "selftest passed: the broken copy is reported different"; \
	else \
		echo "selftest failed: eqcheck exit $$status on the broken copy, 1 expected"; exit 1; \
	fi

# top level, synthesized, with the four partitions as boxes
TOP_EQ = $(EQ)/classifier
TOP_EQ_NETLIST ?= $(TOP)/synth/classifier.v
TOP_EQ_STAGES ?= $(dir $(TOP_EQ_NETLIST))stages
TOP_EQ_LIBS = $(EQ_CELL_LIBS) $(EQ_LIB_DIR)/fakeram7_256x256.lib

classifier_equiv:
	@test -f $(TOP_EQ_NETLIST) || (echo "no top netlist $(TOP_EQ_NETLIST), run make classifier_synth"; exit 1)
	@test -d $(TOP_EQ_STAGES) || (echo "no synthesis stages in $(TOP_EQ_STAGES)"; exit 1)
	rm -rf $(TOP_EQ)/in && mkdir -p $(TOP_EQ)/in
	cp $(TOP_EQ_NETLIST) $(TOP_EQ)/in/classifier.v
	cp -r $(TOP_EQ_STAGES) $(TOP_EQ)/in/stages
	$(GATESYN) ref --top classifier --blackbox field_tree $(addprefix --lib ,$(TOP_EQ_LIBS)) $(TOP_EQ_REF_ARGS) \
		--threads $(EQ_THREADS) --findings $(TOP_EQ)/ref.findings -o $(TOP_EQ)/in/ref.v $(EQ_DEFINES) $(EQ_RTL_FILES) \
		> $(TOP_EQ)/ref.log 2>&1 || (tail -20 $(TOP_EQ)/ref.log; exit 1)
	$(EQ_RUN) $(TOP_EQ) classifier "clk ring_clk" "$(TOP_EQ_CONSTANTS)" in/stages in/ref.v in/classifier.v in/ref.v.boxes \
		$(TOP_EQ_LIBS)

# top level from a routed or placed database, scan outputs off both sides as for the partition
TOP_EQ_ODB ?= $(TOP_ECO)/6_final.odb
classifier_equiv_layout:
	@test -f $(TOP_EQ_ODB) || (echo "no top database $(TOP_EQ_ODB)"; exit 1)
	mkdir -p $(TOP_EQ)/layout
	STAGE_ODB=$(TOP_EQ_ODB) STAGE_NETLIST=$(TOP_EQ)/layout/full.v CHECK_NETLIST=$(TOP_EQ)/layout/classifier.v \
		$(LAYPNR) -exit $(PROJECT_ROOT)/tools/equiv_netlist.tcl > $(TOP_EQ)/layout/netlist.log 2>&1 \
		|| (tail -20 $(TOP_EQ)/layout/netlist.log; exit 1)
	$(MAKE) --no-print-directory classifier_equiv TOP_EQ_NETLIST=$(TOP_EQ)/layout/classifier.v \
		TOP_EQ_STAGES=$(TOP)/synth/stages TOP_EQ_REF_ARGS="--remove-port scan_out" TOP_EQ_CONSTANTS="scan_en: 0"
