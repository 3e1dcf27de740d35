# synthesis, place and route, simulation and equivalence tools

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS ?= 6

# synthesis of one level: $(1) level, $(2) output folder, $(3) constraints, $(4) RTL files
synthesize = SYNTH_DEFINES="$(RTL_DEFINES)" $(GATESYN) --run-record $(2)/run_record.json $(PROJECT_ROOT)/tools/synth.tcl \
	$(1) $(2) $(3) $(TOOL_THREADS) $(4)

# place and route: the stock flow with the router in place of openroad
PNR_TOOL_VARS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS)

# a stage's database as DEF: $(1) database, $(2) DEF
write_stage_def = STAGE_ODB=$(1) STAGE_DEF=$(2) $(LAYPNR) -exit $(PROJECT_ROOT)/tools/write_def.tcl

# views of a saved stage at one corner: $(1) database, $(2) corner, $(3) output folder, $(4) script
write_views = STAGE_ODB=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(3) $(LAYPNR) -exit $(4)
