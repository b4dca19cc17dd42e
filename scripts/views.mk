# Hand-off views, included by the Makefile:
#   make views LEVEL=eoc_partition      make views LEVEL=eoc_top      make views-block
#   make handoff LEVEL=...              (after the level's sign-off run)

VIEWS := build/views/$(LEVEL)
VIEW_CORNERS := slow typ fast

# Extraction rules of each corner. The platform ships one set, the nominal one, which every corner
# takes; the slow and fast files carry its capacitance times 1.12 and 0.88, as sign-off's do.
RCX_RULES_slow ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
RCX_RULES_typ ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
RCX_RULES_fast ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules
EXTRACTED := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/6_final_$(corner).spef)

.PHONY: views spef views-block handoff handoff-sdc check-handoff

# Parasitics of the final layout, one session for each corner
spef: finish
	@$(STAGE) spef --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/6_final.odb $(LEVEL_SCRIPTS) flow/extract.tcl $(foreach corner,$(VIEW_CORNERS),$(RCX_RULES_$(corner))) \
	  --outputs $(EXTRACTED) \
	  -- sh -c '$(foreach corner,$(VIEW_CORNERS),EXTRACT_CORNER=$(corner) EXTRACT_RULES=$(RCX_RULES_$(corner)) \
	    $(PNR_CMD) flow/extract.tcl || exit 1;)'

# The views delivered are those of version 2.0, from its build folder of the level. The spare list is
# read from the final DEF: cell, master and place in um.
VIEW_BUILD = $(V2_DIR)/$(LEVEL)
views: v2-views
	@mkdir -p $(VIEWS)
	cp $(VIEW_BUILD)/$(LEVEL).gds $(VIEW_BUILD)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_BUILD)/$(LEVEL)_$(corner).lib) $(VIEWS)/
	cp $(VIEW_BUILD)/6_final.v $(VIEWS)/$(LEVEL).v
	awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^ *- spare_/ {print $$2 "\t" $$3 "\t" $$7 / unit "\t" $$8 / unit}' \
	  $(VIEW_BUILD)/6_final.def | sed '1i cell\tmaster\tx um\ty um' > $(VIEWS)/$(LEVEL)_spares.tsv
	@test $$(wc -l < $(VIEWS)/$(LEVEL)_spares.tsv) -gt 100 || { echo "views: too few spares in $(VIEW_BUILD)/6_final.def"; exit 1; }
	$(foreach corner,$(VIEW_CORNERS),cp $(VIEW_BUILD)/6_final_$(corner).spef $(VIEWS)/$(LEVEL)_$(corner).spef;)

# The block as delivered: the top's GDS, which already holds the four partitions, its
# abstract and models, and the netlists and parasitics of both levels for flat timing
BLOCK_VIEWS := build/views/block
BLOCK_SDCS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),build/views/eoc_top/eoc_top.$(mode).$(corner).sdc))
views-block:
	@for file in build/views/eoc_top/eoc_top.v build/views/eoc_partition/eoc_partition.v $(BLOCK_SDCS); do \
	  test -f $$file || { echo "views-block: $$file is missing (make views at both levels, then make handoff LEVEL=eoc_top)"; exit 1; }; done
	@mkdir -p $(BLOCK_VIEWS)
	cp build/views/eoc_top/eoc_top.gds build/views/eoc_top/eoc_top.lef build/views/eoc_top/eoc_top_*.lib \
	  build/views/eoc_top/eoc_top_*.spef build/views/eoc_partition/eoc_partition_*.spef $(BLOCK_SDCS) \
	  build/views/eoc_top/eoc_top_spares.tsv build/views/eoc_partition/eoc_partition_spares.tsv $(BLOCK_VIEWS)/
	cat build/views/eoc_top/eoc_top.v build/views/eoc_partition/eoc_partition.v > $(BLOCK_VIEWS)/eoc_top.v

# Standalone constraints for the chip, one file for each mode and corner, and their check
# against sign-off. Both time the routed netlist and parasitics of the level's sign-off
# run with the libraries that sign-off reads: the platform's cell Liberty, the SRAMs'
# and at the top the partition's models.
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 1
SIGNOFF_RUN_eoc_partition = $(PARTITION_SIGNOFF)
SIGNOFF_RUN_eoc_top = $(TOP_SIGNOFF)
SIGNOFF_RUN = $(SIGNOFF_RUN_$(LEVEL))
HANDOFF_NETLIST ?= $(SIGNOFF_RUN)/layout/final.v
HANDOFF_PARASITICS ?= $(SIGNOFF_RUN)/parasitics
EXTRACTION_slow := slow_1p08V_125C
EXTRACTION_typ := typ_1p20V_25C
EXTRACTION_fast := fast_1p32V_m40C
HANDOFF_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
HANDOFF_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIBS)
HANDOFF_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
HANDOFF_LEFS = $(TECH_LEF) $(SC_LEF) $(SRAM_LEFS)
# The partition's views are read but not made here: they come with the top's own build
ifeq ($(LEVEL),eoc_top)
  HANDOFF_LEFS += $(V2_PARTITION)/eoc_partition.lef
  HANDOFF_PARTITION_slow = $(V2_PARTITION)/eoc_partition_slow.lib
  HANDOFF_PARTITION_typ = $(V2_PARTITION)/eoc_partition_typ.lib
  HANDOFF_PARTITION_fast = $(V2_PARTITION)/eoc_partition_fast.lib
endif
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL).$(mode).$(corner).sdc))
HANDOFF_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/check/$(mode)_$(corner)/hold.rpt))

define handoff_run
$(VIEWS)/$(LEVEL).$(1).$(2).sdc: THREADS = $(HANDOFF_THREADS)
$(VIEWS)/$(LEVEL).$(1).$(2).sdc: constraints/$(LEVEL).$(1).sdc scripts/handoff_sdc.tcl $(HANDOFF_NETLIST) \
    $(HANDOFF_PARASITICS)/$(EXTRACTION_$(2)).spef
	@mkdir -p $$(@D)/check/$(1)_$(2)
	@echo "handoff: $(LEVEL) $(1) at $(2)"
	@HANDOFF_LEVEL=$(LEVEL) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(EXTRACTION_$(2)) HANDOFF_SDC=constraints/$(LEVEL).$(1).sdc \
	HANDOFF_OUT=$$@.part HANDOFF_LIBS="$$(HANDOFF_LIBS_$(2)) $$(HANDOFF_PARTITION_$(2))" HANDOFF_LEFS="$$(HANDOFF_LEFS)" \
	HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	HANDOFF_SPEF=$(HANDOFF_PARASITICS)/$(EXTRACTION_$(2)).spef \
	$$(TIMER_CMD) scripts/handoff_sdc.tcl > $$(@D)/check/$(1)_$(2)/handoff.log 2>&1 \
	  || { tail -n 5 $$(@D)/check/$(1)_$(2)/handoff.log; exit 1; }
	@mv $$@.part $$@

$(VIEWS)/check/$(1)_$(2)/hold.rpt: THREADS = $(HANDOFF_THREADS)
$(VIEWS)/check/$(1)_$(2)/hold.rpt: $(VIEWS)/$(LEVEL).$(1).$(2).sdc scripts/check_handoff.tcl
	@mkdir -p $$(@D)
	@rm -f $$(@D)/setup.rpt $$(@D)/hold.rpt $$(@D)/worst.txt
	@CHECK_LEVEL=$(LEVEL) CHECK_SDC=$$< CHECK_REPORTS=$$(@D) CHECK_LIBS="$$(HANDOFF_LIBS_$(2)) $$(HANDOFF_PARTITION_$(2))" \
	CHECK_LEFS="$$(HANDOFF_LEFS)" \
	CHECK_NETLIST=$(HANDOFF_NETLIST) CHECK_SPEF=$(HANDOFF_PARASITICS)/$(EXTRACTION_$(2)).spef \
	$$(CHECK_CMD) scripts/check_handoff.tcl > $$(@D)/session.log 2>&1 || { tail -n 5 $$(@D)/session.log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_run,$(mode),$(corner)))))

handoff-sdc: $(HANDOFF_SDCS)

check-handoff: $(HANDOFF_CHECKS)
	$(PYTHON) scripts/compare_handoff.py --level $(LEVEL) --views $(VIEWS) --signoff $(SIGNOFF_RUN) \
	  --modes $(HANDOFF_MODES) --corners $(VIEW_CORNERS)

handoff: check-handoff
