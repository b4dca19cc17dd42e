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

.PHONY: metal-partition metal-layout metal-finish metal-gds metal-abstract metal-spef metal-report metal-level

metal-partition: spare-partition
	@$(MAKE) --no-print-directory metal-level LEVEL=eoc_partition BUILD=$(METAL_PARTITION)

metal-level: metal-report metal-gds metal-abstract metal-spef

# The fix on the routed 1.2 partition
metal-layout:
	@mkdir -p $(BUILD)
	@METAL_BASE=$(abspath $(SPARE_PARTITION)) METAL_FIX=$(abspath $(METAL_FIX)) \
	$(STAGE) metal --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(SPARE_PARTITION)/6_final.odb $(SPARE_PARTITION)/5_3_eco_slow.spef $(SPARE_PARTITION)/5_3_eco_fast.spef \
	    $(SPARE_PARTITION)/reports/scan_chains.tsv $(METAL_FIX) $(FLOW_SDCS) $(LEVEL_SCRIPTS) $(METAL_SCRIPTS) \
	    flow/spare/spares.tcl \
	  --outputs $(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco.spef $(BUILD)/reports/scan_chains.tsv \
	  -- $(PNR_CMD) flow/metal/stage.tcl

metal-finish: metal-layout
	@$(STAGE) finish --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/5_3_eco.odb $(LEVEL_SCRIPTS) flow/finish.tcl \
	  --outputs $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v -- $(PNR_CMD) flow/finish.tcl

metal-gds: metal-finish
	@$(STAGE) gds --dir $(BUILD) --inputs $(BUILD)/6_final.def scripts/def_to_gds.py $(LEVEL_GDS) \
	  --outputs $(BUILD)/$(LEVEL).gds -- klayout -b -r scripts/def_to_gds.py \
	  -rd def=$(BUILD)/6_final.def -rd gds=$(BUILD)/$(LEVEL).gds -rd top=$(LEVEL) \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd layouts="$(LEVEL_GDS)"

metal-abstract: metal-finish
	@ABSTRACT_SDC=$(abspath constraints/$(LEVEL).func.sdc) \
	$(STAGE) abstract --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/6_final.odb $(BUILD)/5_3_eco.spef constraints/$(LEVEL).func.sdc $(LEVEL_SCRIPTS) flow/abstract.tcl \
	    $(PARTITION_VIEWS) \
	  --outputs $(BUILD)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(LEVEL)_$(corner).lib \
	    $(BUILD)/$(LEVEL)_means_$(corner).txt) \
	  -- sh -c 'for corner in $(VIEW_CORNERS); do ABSTRACT_CORNER=$$corner $(PNR_CMD) flow/abstract.tcl || exit 1; done'

metal-spef: metal-finish
	@$(STAGE) spef --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/6_final.odb $(LEVEL_SCRIPTS) flow/extract.tcl $(foreach corner,$(VIEW_CORNERS),$(RCX_RULES_$(corner))) \
	  --outputs $(foreach corner,$(VIEW_CORNERS),$(BUILD)/6_final_$(corner).spef) \
	  -- sh -c '$(foreach corner,$(VIEW_CORNERS),EXTRACT_CORNER=$(corner) EXTRACT_RULES=$(RCX_RULES_$(corner)) \
	    $(PNR_CMD) flow/extract.tcl || exit 1;)'

# Cells, nets and new wire against the 1.2 layout; fails on a changed cell or an unnamed clock net
metal-report: metal-finish
	@$(STAGE) report --dir $(BUILD) \
	  --inputs $(SPARE_PARTITION)/6_final.def $(BUILD)/6_final.def $(METAL_FIX) $(BUILD)/reports/metal_nets.tsv \
	    $(BUILD)/reports/metal_figures.tsv scripts/metal_report.py scripts/eco_report.py \
	  --outputs $(BUILD)/metal.rpt -- $(PYTHON) scripts/metal_report.py --start $(SPARE_PARTITION)/6_final.def \
	    --final $(BUILD)/6_final.def --fix $(METAL_FIX) --stage-nets $(BUILD)/reports/metal_nets.tsv \
	    --figures $(BUILD)/reports/metal_figures.tsv --report $(BUILD)/metal.rpt
	@sed -n '/^figure/,/^$$/p' $(BUILD)/metal.rpt

.PHONY: metal-equivalence metal-prove
metal-equivalence: metal-partition metal-synth
	$(ECO_EQUIV_CMD) $(METAL_PARTITION)/1_synth.v $(METAL_PARTITION)/6_final.v $(METAL_PARTITION)/eq

# The fix table on the 1.2 netlist, proved before any wire is drawn
metal-prove: metal-synth
	@mkdir -p $(METAL_DIR)/prove
	$(PYTHON) scripts/metal_netlist.py --table $(METAL_FIX) --netlist $(SPARE_PARTITION)/6_final.v \
	  --out $(METAL_DIR)/prove/fixed.v
	$(ECO_EQUIV_CMD) $(METAL_PARTITION)/1_synth.v $(METAL_DIR)/prove/fixed.v $(METAL_DIR)/prove/eq

# The 1.2 top's layout, unchanged, with the 1.3 partition inside it
METAL_TOP_BASE = $(SPARE_TOP)
METAL_TOP_KEPT := 6_final.odb 6_final.def 6_final.v 5_3_eco.spef 5_3_eco_slow.spef 5_3_eco_fast.spef \
  6_final_slow.spef 6_final_typ.spef 6_final_fast.spef
METAL_TOP_GDS = $(STD_GDS) $(SRAM_GDS) $(METAL_PARTITION)/eoc_partition.gds

.PHONY: metal-top metal-top-layout metal-top-gds metal-top-abstract metal-top-abstract-stage metal-views

metal-top-layout: spare-top
	@mkdir -p $(METAL_TOP)
	@$(STAGE) top-layout --dir $(METAL_TOP) \
	  --inputs $(addprefix $(METAL_TOP_BASE)/,$(METAL_TOP_KEPT)) $(METAL_TOP_BASE)/reports/scan_chains.tsv \
	  --outputs $(addprefix $(METAL_TOP)/,$(METAL_TOP_KEPT)) $(METAL_TOP)/reports/scan_chains.tsv \
	  -- sh -c 'cp -p $(addprefix $(METAL_TOP_BASE)/,$(METAL_TOP_KEPT)) $(METAL_TOP)/ && mkdir -p $(METAL_TOP)/reports \
	    && cp -p $(METAL_TOP_BASE)/reports/scan_chains.tsv $(METAL_TOP)/reports/ \
	    && cmp $(METAL_TOP_BASE)/6_final.def $(METAL_TOP)/6_final.def && cmp $(METAL_TOP_BASE)/6_final.v $(METAL_TOP)/6_final.v'

metal-top-gds: metal-top-layout metal-partition
	@$(STAGE) gds --dir $(METAL_TOP) --inputs $(METAL_TOP)/6_final.def scripts/def_to_gds.py $(METAL_TOP_GDS) \
	  --outputs $(METAL_TOP)/eoc_top.gds -- klayout -b -r scripts/def_to_gds.py \
	  -rd def=$(METAL_TOP)/6_final.def -rd gds=$(METAL_TOP)/eoc_top.gds -rd top=eoc_top \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) $(abspath $(METAL_PARTITION)/eoc_partition.lef)" \
	  -rd layouts="$(METAL_TOP_GDS)"

# The top's models take the 1.3 partition's timing views
metal-top-abstract: metal-top-layout metal-partition
	@$(MAKE) --no-print-directory metal-top-abstract-stage LEVEL=eoc_top PARTITION_BUILD=$(METAL_PARTITION) BUILD=$(METAL_TOP)

metal-top-abstract-stage:
	@ABSTRACT_SDC=$(abspath constraints/eoc_top.func.sdc) \
	$(STAGE) abstract --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/6_final.odb $(BUILD)/5_3_eco.spef constraints/eoc_top.func.sdc $(LEVEL_SCRIPTS) flow/abstract.tcl \
	    $(PARTITION_VIEWS) \
	  --outputs $(BUILD)/eoc_top.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/eoc_top_$(corner).lib \
	    $(BUILD)/eoc_top_means_$(corner).txt) \
	  -- sh -c 'for corner in $(VIEW_CORNERS); do ABSTRACT_CORNER=$$corner $(PNR_CMD) flow/abstract.tcl || exit 1; done'

metal-top: metal-top-gds metal-top-abstract

metal-views: metal-partition metal-top metal-src

# The fix's corner of the partition: the used spares of p11 and the ring node's logic, with the
# fix's new and changed nets highlighted, cut down to 32 colours
METAL_PICTURE = doc/images/eoc_partition_1.3_fix.png
METAL_PICTURE_NETS = fix_* eco_tap_net_2 eco_tap_net_52 eco_tap_net_10 eco_net_03813 eco_net_03801 _18571_ \
  u_ring.readback*6* clknet_leaf_15__00344_ net12947 eco_net_04817 spare_p11_low*
.PHONY: metal-picture
metal-picture:
	@$(MAKE) --no-print-directory metal-picture-level LEVEL=eoc_partition

.PHONY: metal-picture-level
metal-picture-level:
	@PICTURE_DEF=$(abspath $(METAL_PARTITION))/6_final.def PICTURE_PNG=$(abspath $(METAL_PICTURE)) \
	PICTURE_HIGHLIGHT='spare_p11_*' PICTURE_NET_HIGHLIGHT='$(METAL_PICTURE_NETS)' PICTURE_AREA='780 20 1160 400' \
	PICTURE_WIDTH=760 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(METAL_PARTITION)/logs/picture.log 2>&1
	convert $(METAL_PICTURE) -colors 32 $(METAL_PICTURE)
