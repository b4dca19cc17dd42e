# Spare clusters of version 1.2 on the routed layouts of version 1.1, included by the Makefile:
#   make spare-views            both levels: spare stage, final DEF and netlist, GDS, abstract, timing views, parasitics
#   make spare-equivalence      each level's netlist against the synthesis that version 1.1 was proved against
# The 1.1 partition (build/eco) and the released top (build/eoc_top) are read and never rebuilt here.

SPARE_DIR ?= build/spare
SPARE_PATCHES ?= $(sort $(wildcard eco/v1.2/*.patch))
SPARE_SRC = $(SPARE_DIR)/src
SPARE_PARTITION = $(SPARE_DIR)/eoc_partition
SPARE_TOP = $(SPARE_DIR)/eoc_top
SPARE_SCRIPTS := $(wildcard flow/spare/*.tcl) flow/eco/figures.tcl flow/tree_reports.tcl

# Start of each level's stage: its 1.1 layout and that layout's own extraction
SPARE_BASE_eoc_partition = $(ECO_BUILD)
SPARE_BASE_eoc_top = $(ECO_TOP_BASE)
SPARE_BASE = $(SPARE_BASE_$(LEVEL))
SPARE_CLUSTERS = flow/spare/$(LEVEL).clusters.tsv

.PHONY: spare-src spare-partition spare-top-base spare-top spare-views spare-equivalence spare-level spare-layout spare-finish \
  spare-gds spare-abstract spare-spef spare-report spare-partition-equivalence spare-top-equivalence spare-picture

# Verification sources of 1.2: those of 1.1 with the patches of eco/v1.2
spare-src:
	@mkdir -p $(SPARE_DIR)
	@$(STAGE) spare-src --dir $(SPARE_DIR) --inputs $(ECO_PATCHES) $(SPARE_PATCHES) scripts/eco_sources.py $(ECO_COPIED) \
	  --outputs $(SPARE_SRC)/designs/eoc_partition.json \
	  -- $(PYTHON) scripts/eco_sources.py --out $(SPARE_SRC) $(ECO_PATCHES) $(SPARE_PATCHES)

# The 1.1 partition, whatever LEVEL the caller gave
spare-partition:
	@$(MAKE) --no-print-directory eco-finish LEVEL=eoc_partition
	@$(MAKE) --no-print-directory spare-level LEVEL=eoc_partition BUILD=$(SPARE_PARTITION)

# The released top's routed stages must be current, as the stage starts from them
spare-top-base:
	@STAGE_CHECK_ONLY=1 $(MAKE) --no-print-directory finish LEVEL=eoc_top

# The top takes the 1.2 partition's views
spare-top: spare-top-base spare-partition
	@$(MAKE) --no-print-directory spare-level LEVEL=eoc_top BUILD=$(SPARE_TOP) PARTITION_BUILD=$(SPARE_PARTITION)

spare-views: spare-partition spare-top spare-src

spare-level: spare-report spare-gds spare-abstract spare-spef

# The stage itself, on the level given by LEVEL and BUILD
spare-layout:
	@mkdir -p $(BUILD)
	@SPARE_BASE=$(abspath $(SPARE_BASE)) SPARE_CLUSTERS=$(abspath $(SPARE_CLUSTERS)) \
	$(STAGE) spare --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(SPARE_BASE)/6_final.odb $(SPARE_BASE)/5_3_eco_slow.spef $(SPARE_BASE)/5_3_eco_fast.spef \
	    $(SPARE_BASE)/reports/scan_chains.tsv $(SPARE_CLUSTERS) $(FLOW_SDCS) $(LEVEL_SCRIPTS) $(SPARE_SCRIPTS) \
	    $(PARTITION_VIEWS) \
	  --outputs $(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco.spef $(BUILD)/reports/scan_chains.tsv \
	  -- $(PNR_CMD) flow/spare/stage.tcl

spare-finish: spare-layout
	@$(STAGE) finish --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/5_3_eco.odb $(LEVEL_SCRIPTS) flow/finish.tcl \
	  --outputs $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v -- $(PNR_CMD) flow/finish.tcl

spare-gds: spare-finish
	@$(STAGE) gds --dir $(BUILD) --inputs $(BUILD)/6_final.def scripts/def_to_gds.py $(LEVEL_GDS) \
	  --outputs $(BUILD)/$(LEVEL).gds -- klayout -b -r scripts/def_to_gds.py \
	  -rd def=$(BUILD)/6_final.def -rd gds=$(BUILD)/$(LEVEL).gds -rd top=$(LEVEL) \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd layouts="$(LEVEL_GDS)"

spare-abstract: spare-finish
	@ABSTRACT_SDC=$(abspath constraints/$(LEVEL).func.sdc) \
	$(STAGE) abstract --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/6_final.odb $(BUILD)/5_3_eco.spef constraints/$(LEVEL).func.sdc $(LEVEL_SCRIPTS) flow/abstract.tcl \
	    $(PARTITION_VIEWS) \
	  --outputs $(BUILD)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(LEVEL)_$(corner).lib \
	    $(BUILD)/$(LEVEL)_means_$(corner).txt) \
	  -- sh -c 'for corner in $(VIEW_CORNERS); do ABSTRACT_CORNER=$$corner $(PNR_CMD) flow/abstract.tcl || exit 1; done'

spare-spef: spare-finish
	@$(STAGE) spef --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/6_final.odb $(LEVEL_SCRIPTS) flow/extract.tcl $(foreach corner,$(VIEW_CORNERS),$(RCX_RULES_$(corner))) \
	  --outputs $(foreach corner,$(VIEW_CORNERS),$(BUILD)/6_final_$(corner).spef) \
	  -- sh -c '$(foreach corner,$(VIEW_CORNERS),EXTRACT_CORNER=$(corner) EXTRACT_RULES=$(RCX_RULES_$(corner)) \
	    $(PNR_CMD) flow/extract.tcl || exit 1;)'

# Cells added by type, nets routed and rerouted, slack before and after; fails if a start
# cell was removed, moved or resized, or a clock net rerouted
spare-report: spare-finish
	@$(STAGE) report --dir $(BUILD) \
	  --inputs $(SPARE_BASE)/6_final.def $(BUILD)/6_final.def $(BUILD)/reports/spare_figures.tsv scripts/spare_report.py \
	    scripts/eco_report.py \
	  --outputs $(BUILD)/spare.rpt -- $(PYTHON) scripts/spare_report.py --start $(SPARE_BASE)/6_final.def \
	    --final $(BUILD)/6_final.def --figures $(BUILD)/reports/spare_figures.tsv --report $(BUILD)/spare.rpt
	@cat $(BUILD)/spare.rpt

spare-equivalence: spare-partition-equivalence spare-top-equivalence

spare-partition-equivalence: spare-partition
	$(ECO_EQUIV_CMD) $(ECO_BUILD)/1_synth.v $(SPARE_PARTITION)/6_final.v $(SPARE_PARTITION)/eq

# The partitions are the 1.2 views' cells on both sides
spare-top-equivalence: spare-top
	@$(MAKE) --no-print-directory spare-top-equivalence-run LEVEL=eoc_top PARTITION_BUILD=$(SPARE_PARTITION)

.PHONY: spare-top-equivalence-run
spare-top-equivalence-run:
	EQUIV_TOP=eoc_top $(ECO_EQUIV_CMD) $(ECO_TOP_BASE)/1_synth.v $(SPARE_TOP)/6_final.v $(SPARE_TOP)/eq

# Pictures of both levels for the documents with the spare clusters highlighted, cut down to 32 colours
spare-picture:
	@$(MAKE) --no-print-directory spare-picture-level LEVEL=eoc_partition BUILD=$(SPARE_PARTITION) PICTURE_WIDTH=640
	@$(MAKE) --no-print-directory spare-picture-level LEVEL=eoc_top BUILD=$(SPARE_TOP) PARTITION_BUILD=$(SPARE_PARTITION) \
	  PICTURE_WIDTH=1280

.PHONY: spare-picture-level
spare-picture-level:
	@PICTURE_DEF=$(abspath $(BUILD))/6_final.def PICTURE_PNG=$(abspath doc/images/$(LEVEL)_1.2_spares.png) \
	PICTURE_HIGHLIGHT='spare_*' QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	convert doc/images/$(LEVEL)_1.2_spares.png -colors 32 doc/images/$(LEVEL)_1.2_spares.png
