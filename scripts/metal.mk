# Version 1.3: CONFIG_LOST in STATUS bit 6, made by new metal on the routed 1.2 partition, included by the Makefile:
#   make metal-views          the fix's layout, final DEF and netlist, GDS, abstract, timing views and parasitics,
#                             and the 1.2 top's GDS with the 1.3 partition inside it
#   make metal-equivalence    the fixed netlist against the synthesis of the 1.3 RTL
# The 1.2 partition (build/spare) is read and never rebuilt here.

METAL_DIR ?= build/metal
METAL_PATCHES ?= $(sort $(wildcard eco/v1.3/*.patch))
METAL_SRC = $(METAL_DIR)/src
METAL_PARTITION = $(METAL_DIR)/eoc_partition
METAL_TOP = $(METAL_DIR)/eoc_top
METAL_RTL = $(sort $(wildcard $(METAL_SRC)/rtl/*.sv))
METAL_FIX = flow/metal/eoc_partition.fix.tsv
METAL_SCRIPTS := $(wildcard flow/metal/*.tcl) flow/eco/figures.tcl flow/tree_reports.tcl

.PHONY: metal-src metal-synth

# Sources of 1.3: those of 1.2 with the patches of eco/v1.3
metal-src:
	@mkdir -p $(METAL_PARTITION)
	@$(STAGE) metal-src --dir $(METAL_PARTITION) \
	  --inputs $(ECO_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) scripts/eco_sources.py $(ECO_COPIED) \
	  --outputs $(METAL_SRC)/designs/eoc_partition.json \
	  -- $(PYTHON) scripts/eco_sources.py --out $(METAL_SRC) $(ECO_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES)

# The reference that the fixed netlist is proved against
metal-synth: metal-src
	@SYNTH_TOP=eoc_partition SYNTH_DIR=$(abspath $(METAL_PARTITION)) SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_RTL="$(abspath $(METAL_RTL))" SYNTH_SDC=$(abspath $(SYNTH_SDC)) \
	$(STAGE) synth --dir $(METAL_PARTITION) --env $(STAGE_ENV) \
	  --inputs $(METAL_RTL) $(SYNTH_SDC) $(SYNTH_INPUTS) \
	  --outputs $(METAL_PARTITION)/1_synth.v -- $(SYNTH_CMD)
