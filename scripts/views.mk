# Hand-off views, included by the Makefile:
#   make views LEVEL=eoc_partition      make views LEVEL=eoc_top      make views-block

VIEWS := build/views/$(LEVEL)
VIEW_CORNERS := slow typ fast

# Extraction rules of each corner. The platform ships one set, the nominal one,
# so every corner takes it and the three files are the same until corner sets are named here.
RCX_RULES_slow ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
RCX_RULES_typ ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
RCX_RULES_fast ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
EXTRACTED := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/6_final_$(corner).spef)

.PHONY: views spef views-block

# Parasitics of the final layout, one session for each corner
spef: finish
	@$(STAGE) spef --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/6_final.odb $(LEVEL_SCRIPTS) flow/extract.tcl $(foreach corner,$(VIEW_CORNERS),$(RCX_RULES_$(corner))) \
	  --outputs $(EXTRACTED) \
	  -- sh -c '$(foreach corner,$(VIEW_CORNERS),EXTRACT_CORNER=$(corner) EXTRACT_RULES=$(RCX_RULES_$(corner)) \
	    $(PNR_CMD) flow/extract.tcl || exit 1;)'

views: gds abstract spef
	@mkdir -p $(VIEWS)
	cp $(BUILD)/$(LEVEL).gds $(BUILD)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(LEVEL)_$(corner).lib) $(VIEWS)/
	cp $(BUILD)/6_final.v $(VIEWS)/$(LEVEL).v
	$(foreach corner,$(VIEW_CORNERS),cp $(BUILD)/6_final_$(corner).spef $(VIEWS)/$(LEVEL)_$(corner).spef;)

# The block as delivered: the top's GDS, which already holds the four partitions, its
# abstract and models, and the netlists and parasitics of both levels for flat timing
BLOCK_VIEWS := build/views/block
views-block:
	@for file in build/views/eoc_top/eoc_top.v build/views/eoc_partition/eoc_partition.v; do \
	  test -f $$file || { echo "views-block: $$file is missing (make views at both levels)"; exit 1; }; done
	@mkdir -p $(BLOCK_VIEWS)
	cp build/views/eoc_top/eoc_top.gds build/views/eoc_top/eoc_top.lef build/views/eoc_top/eoc_top_*.lib \
	  build/views/eoc_top/eoc_top_*.spef build/views/eoc_partition/eoc_partition_*.spef $(BLOCK_VIEWS)/
	cat build/views/eoc_top/eoc_top.v build/views/eoc_partition/eoc_partition.v > $(BLOCK_VIEWS)/eoc_top.v
