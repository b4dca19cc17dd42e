# Functional ECO of the routed partition, included by the Makefile:
#   make eco-views                     patched sources to the ECO's GDS, abstract, timing views and parasitics
#   make eco-equivalence               the ECO's netlist against the patched synthesis
#   make eco-views eco-equivalence ECO_PATCHES=tests/cases/eco/trial_readback.patch ECO_DIR=build/eco-trial
# The released partition in build/eoc_partition is read and never rebuilt.

ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_BUILD = $(ECO_DIR)/eoc_partition
ECO_BASE := build/eoc_partition
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_COPIED = $(shell find rtl tb model designs tests tools -type f ! -name '*.pyc' | sort)

.PHONY: eco-picture eco-base eco-src eco-synth eco-changes eco-layout eco-finish eco-report eco-gds eco-abstract eco-spef eco-views \
  eco-equivalence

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

ECO_SCRIPTS := $(wildcard flow/eco/*.tcl)
ECO_FLOW_ENV = RESULTS_DIR=$(abspath $(ECO_BUILD)) REPORTS_DIR=$(abspath $(ECO_BUILD))/reports \
  ECO_BASE=$(abspath $(ECO_BASE)) ECO_PATCH=$(abspath $(ECO_BUILD))/patch.tsv

eco-changes: eco-synth
	@$(STAGE) changes --dir $(ECO_BUILD) \
	  --inputs $(ECO_BASE)/1_synth.v $(ECO_BUILD)/1_synth.v $(ECO_BASE)/6_final.v scripts/eco_changes.py scripts/eco_netlist.py \
	  --outputs $(ECO_BUILD)/changes.rpt $(ECO_BUILD)/patch.tsv \
	  -- $(PYTHON) scripts/eco_changes.py --before $(ECO_BASE)/1_synth.v --after $(ECO_BUILD)/1_synth.v \
	    --final $(ECO_BASE)/6_final.v --lef $(SC_LEF) $(SRAM_LEFS) --lib $(SLOW_LIB) \
	    --report $(ECO_BUILD)/changes.rpt --patch $(ECO_BUILD)/patch.tsv

# The patch on the released routed layout, routed, repaired and extracted
eco-layout: eco-base eco-changes
	@$(ECO_FLOW_ENV) $(STAGE) eco --dir $(ECO_BUILD) --env $(STAGE_ENV) ECO_REPAIR_ARGS --fail-on $(FAIL_ON) \
	  --inputs $(ECO_BASE)/6_final.odb $(ECO_BASE)/5_3_eco_slow.spef $(ECO_BASE)/5_3_eco_fast.spef $(ECO_BUILD)/patch.tsv \
	    $(FLOW_SDCS) $(LEVEL_SCRIPTS) flow/tree_reports.tcl $(ECO_SCRIPTS) \
	  --outputs $(ECO_BUILD)/5_3_eco.odb $(ECO_BUILD)/5_3_eco.spef -- $(PNR_CMD) flow/eco/eoc_partition.tcl

# Final DEF and netlist, GDS, abstract and timing views, parasitics: the released scripts on the ECO's folder
eco-finish: eco-layout
	@$(ECO_FLOW_ENV) $(STAGE) finish --dir $(ECO_BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(ECO_BUILD)/5_3_eco.odb $(LEVEL_SCRIPTS) flow/finish.tcl \
	  --outputs $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v -- $(PNR_CMD) flow/finish.tcl

eco-gds: eco-finish
	@$(STAGE) gds --dir $(ECO_BUILD) --inputs $(ECO_BUILD)/6_final.def scripts/def_to_gds.py $(LEVEL_GDS) \
	  --outputs $(ECO_BUILD)/eoc_partition.gds -- klayout -b -r scripts/def_to_gds.py \
	  -rd def=$(ECO_BUILD)/6_final.def -rd gds=$(ECO_BUILD)/eoc_partition.gds -rd top=eoc_partition \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd layouts="$(LEVEL_GDS)"

eco-abstract: eco-finish
	@$(ECO_FLOW_ENV) ABSTRACT_SDC=$(abspath constraints/eoc_partition.func.sdc) \
	$(STAGE) abstract --dir $(ECO_BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/5_3_eco.spef constraints/eoc_partition.func.sdc $(LEVEL_SCRIPTS) flow/abstract.tcl \
	  --outputs $(ECO_BUILD)/eoc_partition.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/eoc_partition_$(corner).lib \
	    $(ECO_BUILD)/eoc_partition_means_$(corner).txt) \
	  -- sh -c 'for corner in $(VIEW_CORNERS); do ABSTRACT_CORNER=$$corner $(PNR_CMD) flow/abstract.tcl || exit 1; done'

eco-spef: eco-finish
	@$(ECO_FLOW_ENV) $(STAGE) spef --dir $(ECO_BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(ECO_BUILD)/6_final.odb $(LEVEL_SCRIPTS) flow/extract.tcl $(foreach corner,$(VIEW_CORNERS),$(RCX_RULES_$(corner))) \
	  --outputs $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/6_final_$(corner).spef) \
	  -- sh -c '$(foreach corner,$(VIEW_CORNERS),EXTRACT_CORNER=$(corner) EXTRACT_RULES=$(RCX_RULES_$(corner)) \
	    $(PNR_CMD) flow/extract.tcl || exit 1;)'

# Cells added, removed and moved, nets rerouted and slack, from the DEFs and the ECO stage's figures;
# fails if a start cell was removed, moved or resized
eco-report: eco-finish
	@$(STAGE) report --dir $(ECO_BUILD) \
	  --inputs $(ECO_BASE)/6_final.def $(ECO_BUILD)/6_final.def $(ECO_BUILD)/reports/eco_figures.tsv scripts/eco_report.py \
	  --outputs $(ECO_BUILD)/eco.rpt -- $(PYTHON) scripts/eco_report.py --start $(ECO_BASE)/6_final.def \
	    --final $(ECO_BUILD)/6_final.def --figures $(ECO_BUILD)/reports/eco_figures.tsv --report $(ECO_BUILD)/eco.rpt
	@cat $(ECO_BUILD)/eco.rpt

eco-views: eco-report eco-gds eco-abstract eco-spef

eco-equivalence: eco-finish
	$(ECO_EQUIV_CMD) $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/6_final.v $(ECO_BUILD)/eq

# Picture of the ECO's routed partition for the documents, cut down to 32 colours
eco-picture: eco-finish
	@$(ECO_FLOW_ENV) PICTURE_DEF=$(abspath $(ECO_BUILD))/6_final.def \
	PICTURE_PNG=$(abspath doc/images/eoc_partition_1.1_routed.png) PICTURE_WIDTH=640 PICTURE_NETS=1 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1
	convert doc/images/eoc_partition_1.1_routed.png -colors 32 doc/images/eoc_partition_1.1_routed.png
