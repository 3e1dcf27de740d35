# metal-only check of an ECO layout against its base
.PHONY: metal_only metal_only_selftest

ECO := $(BUILD)/eco
METAL_ONLY_PYTHON ?= $(or $(PYTHON_EXE),python3)
METAL_ONLY_THREADS ?= 4
METAL_ONLY_OUT ?= $(ECO)/metal_only.txt
METAL_ONLY_KIT := $(FLOW_HOME)/platforms/asap7
METAL_ONLY_INPUTS := METAL_ONLY_BASE_DEF METAL_ONLY_ECO_DEF METAL_ONLY_BASE_GDS METAL_ONLY_ECO_GDS

metal_only:
	@$(foreach input,$(METAL_ONLY_INPUTS),test -n "$($(input))" || { echo "metal_only: $(input) is not set"; exit 2; };)
	$(METAL_ONLY_PYTHON) scripts/metal_only.py --base-def $(METAL_ONLY_BASE_DEF) --eco-def $(METAL_ONLY_ECO_DEF) \
		--base-gds $(METAL_ONLY_BASE_GDS) --eco-gds $(METAL_ONLY_ECO_GDS) \
		--layer-table $(METAL_ONLY_KIT)/KLayout/asap7.lyp --tech-lef $(METAL_ONLY_KIT)/lef/asap7_tech_1x_201209.lef \
		--threads $(METAL_ONLY_THREADS) --out $(METAL_ONLY_OUT)

# small layouts from the kit's cells, one for each way a layout can leave metal-only
metal_only_selftest:
	$(METAL_ONLY_PYTHON) scripts/metal_only_selftest.py --kit $(METAL_ONLY_KIT) --out $(ECO)/selftest --threads 2
