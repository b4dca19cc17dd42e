# Version 1.1 of the top, included by the Makefile: the released top's layout, unchanged, with the
# ECO's partition inside it
#   make eco-top-views          its GDS with the ECO's partition, its abstract and timing views, parasitics
# The released top in build/eoc_top is read and never rebuilt.

ECO_TOP = $(ECO_DIR)/eoc_top
ECO_TOP_BASE := build/eoc_top
ECO_TOP_KEPT := 1_synth.v 6_final.odb 6_final.def 6_final.v 5_3_eco.spef 5_3_eco_slow.spef 5_3_eco_fast.spef \
  6_final_slow.spef 6_final_typ.spef 6_final_fast.spef
ECO_TOP_GDS = $(STD_GDS) $(SRAM_GDS) $(ECO_BUILD)/eoc_partition.gds

.PHONY: eco-partition-views eco-top-base eco-top-layout eco-top-gds eco-top-abstract eco-top-abstract-stage eco-top-views

eco-top-base:
	@STAGE_CHECK_ONLY=1 $(MAKE) --no-print-directory gds abstract spef LEVEL=eoc_top

# The ECO's partition, whatever LEVEL the top's targets were called with
eco-partition-views:
	@$(MAKE) --no-print-directory eco-views LEVEL=eoc_partition

# The released layout, netlists and parasitics, copied as they are
eco-top-layout: eco-top-base
	@mkdir -p $(ECO_TOP)
	@$(STAGE) top-layout --dir $(ECO_TOP) --inputs $(addprefix $(ECO_TOP_BASE)/,$(ECO_TOP_KEPT)) $(ECO_TOP_BASE)/reports/scan_chains.tsv \
	  --outputs $(addprefix $(ECO_TOP)/,$(ECO_TOP_KEPT)) $(ECO_TOP)/reports/scan_chains.tsv \
	  -- sh -c 'cp -p $(addprefix $(ECO_TOP_BASE)/,$(ECO_TOP_KEPT)) $(ECO_TOP)/ && mkdir -p $(ECO_TOP)/reports \
	    && cp -p $(ECO_TOP_BASE)/reports/scan_chains.tsv $(ECO_TOP)/reports/ \
	    && cmp $(ECO_TOP_BASE)/6_final.def $(ECO_TOP)/6_final.def && cmp $(ECO_TOP_BASE)/6_final.v $(ECO_TOP)/6_final.v'

eco-top-gds: eco-top-layout eco-partition-views
	@$(STAGE) gds --dir $(ECO_TOP) --inputs $(ECO_TOP)/6_final.def scripts/def_to_gds.py $(ECO_TOP_GDS) \
	  --outputs $(ECO_TOP)/eoc_top.gds -- klayout -b -r scripts/def_to_gds.py \
	  -rd def=$(ECO_TOP)/6_final.def -rd gds=$(ECO_TOP)/eoc_top.gds -rd top=eoc_top \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_LEFS) $(abspath $(ECO_BUILD)/eoc_partition.lef)" \
	  -rd layouts="$(ECO_TOP_GDS)"

# The top's models take the ECO partition's timing views
eco-top-abstract: eco-top-layout eco-partition-views
	@$(MAKE) --no-print-directory eco-top-abstract-stage LEVEL=eoc_top PARTITION_BUILD=$(ECO_BUILD) BUILD=$(ECO_TOP)

eco-top-abstract-stage:
	@ABSTRACT_SDC=$(abspath constraints/eoc_top.func.sdc) \
	$(STAGE) abstract --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/6_final.odb $(BUILD)/5_3_eco.spef constraints/eoc_top.func.sdc $(LEVEL_SCRIPTS) flow/abstract.tcl \
	    $(PARTITION_VIEWS) \
	  --outputs $(BUILD)/eoc_top.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/eoc_top_$(corner).lib \
	    $(BUILD)/eoc_top_means_$(corner).txt) \
	  -- sh -c 'for corner in $(VIEW_CORNERS); do ABSTRACT_CORNER=$$corner $(PNR_CMD) flow/abstract.tcl || exit 1; done'

eco-top-views: eco-top-gds eco-top-abstract
