# Functional ECO of the routed partition, included by the Makefile:
#   make eco-changes                   patched sources, their synthesis, and what changed against the release
#   make eco-changes ECO_PATCHES=tests/cases/eco/trial_readback.patch
# The released partition in build/eoc_partition is read and never rebuilt.

ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SRC := build/eco/src
ECO_BUILD := build/eco/eoc_partition
ECO_BASE := build/eoc_partition
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_COPIED = $(shell find rtl tb model designs tests -type f ! -name '*.pyc' | sort)

.PHONY: eco-base eco-src eco-synth eco-changes

# The released stages must be current, or the ECO would start from a layout that its sources no longer make
eco-base:
	@STAGE_CHECK_ONLY=1 $(MAKE) --no-print-directory gds abstract LEVEL=eoc_partition

eco-src:
	@test "$(LEVEL)" = eoc_partition || { echo "eco: the ECO flow is for LEVEL=eoc_partition"; exit 1; }
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/ (or give ECO_PATCHES)"; exit 1; }
	@mkdir -p $(ECO_BUILD)
	@$(STAGE) eco-src --dir $(ECO_BUILD) --inputs $(ECO_PATCHES) scripts/eco_sources.py $(ECO_COPIED) \
	  --outputs $(ECO_SRC)/designs/eoc_partition.json -- $(PYTHON) scripts/eco_sources.py --out $(ECO_SRC) $(ECO_PATCHES)

eco-synth: eco-src
	@SYNTH_TOP=eoc_partition SYNTH_DIR=$(abspath $(ECO_BUILD)) SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_RTL="$(abspath $(ECO_RTL))" SYNTH_SDC=$(abspath $(SYNTH_SDC)) \
	$(STAGE) synth --dir $(ECO_BUILD) --env $(STAGE_ENV) \
	  --inputs $(ECO_RTL) $(SYNTH_SDC) $(SYNTH_INPUTS) \
	  --outputs $(ECO_BUILD)/1_synth.v -- $(SYNTH_CMD)

# Registers new or changed against the released synthesis (changes.rpt), and the cells that the
# layout needs for them (patch.tsv)
eco-changes: eco-synth
	@$(STAGE) changes --dir $(ECO_BUILD) \
	  --inputs $(ECO_BASE)/1_synth.v $(ECO_BUILD)/1_synth.v $(ECO_BASE)/6_final.v scripts/eco_changes.py scripts/eco_netlist.py \
	  --outputs $(ECO_BUILD)/changes.rpt $(ECO_BUILD)/patch.tsv \
	  -- $(PYTHON) scripts/eco_changes.py --before $(ECO_BASE)/1_synth.v --after $(ECO_BUILD)/1_synth.v \
	    --final $(ECO_BASE)/6_final.v --lef $(SC_LEF) $(SRAM_LEFS) --lib $(SLOW_LIB) \
	    --report $(ECO_BUILD)/changes.rpt --patch $(ECO_BUILD)/patch.tsv
