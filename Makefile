# Elazig-EOC implementation flow, one level at a time:
#   make place LEVEL=eoc_partition      make place LEVEL=eoc_top
# Each stage reruns only when the content of its inputs has changed.

LEVEL ?= eoc_partition
LEVELS := eoc_partition eoc_top
ifeq ($(filter $(LEVEL),$(LEVELS)),)
  $(error LEVEL must be one of $(LEVELS))
endif

include tools/flow.mk
include scripts/targets.mk
include scripts/formal.mk
include scripts/antenna.mk
include scripts/eco.mk
include scripts/eco_top.mk
include scripts/spare.mk
include scripts/metal.mk
include scripts/v2.mk
include scripts/power_formal.mk
include scripts/power_mutants.mk
include scripts/race.mk

PYTHON ?= python3
STAGE  := $(PYTHON) scripts/stage.py

# Kit
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export TYP_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LEFS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
SRAM_SLOW_LIBS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

# Cells kept out of repairs: clock gates and muxes come only from the RTL,
# and flops with Q_N or double size have no scan twin of the same footprint
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 \
  sg13g2_dfrbpq_2 sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_*
export SYNTH_DONT_USE := $(DONT_USE_CELLS) sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_antennanp \
  sg13g2_decap_* sg13g2_fill_* sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner

# Level
BUILD ?= build/$(LEVEL)
PARTITION_BUILD ?= build/eoc_partition
export DESIGN_NAME := $(LEVEL)
export RESULTS_DIR := $(abspath $(BUILD))
export REPORTS_DIR := $(RESULTS_DIR)/reports
export FLOW_DIR := $(abspath flow)
export CORNERS := slow fast
RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_SDC ?= constraints/$(LEVEL).func.sdc
FLOW_SDC ?= constraints/$(LEVEL).flow.sdc
export SDC_FILE := $(abspath $(FLOW_SDC))
# The flow's constraints source the functional ones
FLOW_SDCS := $(FLOW_SDC) constraints/$(LEVEL).func.sdc constraints/flow_output_budgets.tcl
LEVEL_SCRIPTS := $(wildcard flow/lib/*.tcl) flow/$(LEVEL)/setup.tcl

ifeq ($(LEVEL),eoc_top)
  CTS_INPUTS := flow/eoc_top/trunk.tcl flow/clock_plan.csv
  PARTITION_VIEWS := $(PARTITION_BUILD)/eoc_partition.lef $(PARTITION_BUILD)/eoc_partition_slow.lib \
    $(PARTITION_BUILD)/eoc_partition_typ.lib $(PARTITION_BUILD)/eoc_partition_fast.lib \
    $(PARTITION_BUILD)/eoc_partition_means_slow.txt
  export PARTITION_MEANS := $(abspath $(PARTITION_BUILD)/eoc_partition_means_slow.txt)
  export ADDITIONAL_LEFS := $(SRAM_LEFS) $(abspath $(PARTITION_BUILD)/eoc_partition.lef)
  export SLOW_LIB_FILES := $(SLOW_LIB) $(SRAM_SLOW_LIBS) $(abspath $(PARTITION_BUILD)/eoc_partition_slow.lib)
  export FAST_LIB_FILES := $(FAST_LIB) $(SRAM_FAST_LIBS) $(abspath $(PARTITION_BUILD)/eoc_partition_fast.lib)
  export TYP_LIB_FILES := $(TYP_LIB) $(SRAM_TYP_LIBS) $(abspath $(PARTITION_BUILD)/eoc_partition_typ.lib)
  export SYNTH_BLACKBOXES := eoc_partition
else
  PARTITION_VIEWS :=
  export ADDITIONAL_LEFS := $(SRAM_LEFS)
  export SLOW_LIB_FILES := $(SLOW_LIB) $(SRAM_SLOW_LIBS)
  export FAST_LIB_FILES := $(FAST_LIB) $(SRAM_FAST_LIBS)
  export TYP_LIB_FILES := $(TYP_LIB) $(SRAM_TYP_LIBS)
  export SYNTH_BLACKBOXES :=
endif
export MACRO_SLOW_LIBS := $(SRAM_SLOW_LIBS)

# Target density of global placement, per level so that the partition built
# for the top gets its own
PLACE_DENSITY_eoc_partition ?= 0.62
PLACE_DENSITY_eoc_top ?= 0.60
export PLACE_DENSITY := $(PLACE_DENSITY_$(LEVEL))

# Variables whose change reruns a stage; FLOW_ENV names those of a later version's layout (scripts/v2.mk)
FLOW_ENV ?=
STAGE_ENV := DESIGN_NAME CORNERS TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES TYP_LIB_FILES \
  DONT_USE_CELLS PLACE_DENSITY SYNTH_DONT_USE SYNTH_BLACKBOXES SYNTH_EFFORT $(FLOW_ENV)
# Failures that CI must see: a constraint that names nothing, a grid or macro fault
FAIL_ON := "[ERROR" "not found." "does nothing"

.PHONY: all synth floorplan place cts grt route eco finish gds picture-routed picture-gds def netlist abstract picture equivalence record clean ci
all: place

synth:
	@mkdir -p $(BUILD)
	@SYNTH_TOP=$(LEVEL) SYNTH_DIR=$(RESULTS_DIR) SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_RTL="$(abspath $(RTL))" SYNTH_SDC=$(abspath $(SYNTH_SDC)) \
	$(STAGE) synth --dir $(BUILD) --env $(STAGE_ENV) \
	  --inputs $(RTL) $(SYNTH_SDC) $(SYNTH_INPUTS) \
	  --outputs $(BUILD)/1_synth.v -- $(SYNTH_CMD)

floorplan: synth $(PARTITION_VIEWS)
	@$(STAGE) floorplan --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/1_synth.v $(FLOW_SDCS) $(LEVEL_SCRIPTS) $(PARTITION_VIEWS) \
	    flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pdn.tcl \
	  --outputs $(BUILD)/2_floorplan.odb -- $(PNR_CMD) flow/$(LEVEL)/floorplan.tcl

place: floorplan
	@$(STAGE) place --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/2_floorplan.odb $(FLOW_SDCS) $(LEVEL_SCRIPTS) $(PARTITION_VIEWS) flow/$(LEVEL)/place.tcl $(PLACE_INPUTS) \
	  --outputs $(BUILD)/3_place.odb $(BUILD)/3_place.def -- $(PNR_CMD) flow/$(LEVEL)/place.tcl

# Clock trees with timing repair, then global routing with repair on the routed wires
cts: place
	@$(STAGE) cts --dir $(BUILD) --env $(STAGE_ENV) CTS_SKEW_ARGS $(CTS_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/3_place.odb $(FLOW_SDCS) $(LEVEL_SCRIPTS) flow/tree_reports.tcl flow/$(LEVEL)/cts.tcl $(CTS_INPUTS) \
	    $(PARTITION_VIEWS) \
	  --outputs $(BUILD)/4_cts.odb -- $(PNR_CMD) flow/$(LEVEL)/cts.tcl

grt: cts
	@$(STAGE) grt --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/4_cts.odb $(FLOW_SDCS) $(LEVEL_SCRIPTS) flow/tree_reports.tcl flow/$(LEVEL)/grt.tcl \
	  --outputs $(BUILD)/5_1_grt.odb -- $(PNR_CMD) flow/$(LEVEL)/grt.tcl

# Detailed routing with fill and antenna repair
route: grt
	@$(STAGE) route --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/5_1_grt.odb $(FLOW_SDCS) $(LEVEL_SCRIPTS) flow/tree_reports.tcl flow/$(LEVEL)/route.tcl \
	  --outputs $(BUILD)/5_2_route.odb -- $(PNR_CMD) flow/$(LEVEL)/route.tcl

# Timing repair on the extracted routed wires, and the touched nets routed again
eco: route
	@$(STAGE) eco --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/5_2_route.odb $(FLOW_SDCS) $(LEVEL_SCRIPTS) flow/tree_reports.tcl flow/$(LEVEL)/eco.tcl \
	  --outputs $(BUILD)/5_3_eco.odb -- $(PNR_CMD) flow/$(LEVEL)/eco.tcl

# Final DEF and netlist, and the GDS with the cells' and macros' own layouts
STD_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)
ifeq ($(LEVEL),eoc_top)
  LEVEL_GDS := $(STD_GDS) $(SRAM_GDS) $(PARTITION_BUILD)/eoc_partition.gds
else
  LEVEL_GDS := $(STD_GDS) $(SRAM_GDS)
endif
# The routed stage that the final files come from: the ECO round, or a later stage of version 2.0
ROUTED_TARGET ?= eco
export ROUTED_STAGE ?= 5_3_eco
finish: $(ROUTED_TARGET)
	@$(STAGE) finish --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/$(ROUTED_STAGE).odb $(LEVEL_SCRIPTS) flow/finish.tcl \
	  --outputs $(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v -- $(PNR_CMD) flow/finish.tcl

gds: finish
	@$(STAGE) gds --dir $(BUILD) --inputs $(BUILD)/6_final.def scripts/def_to_gds.py $(LEVEL_GDS) \
	  --outputs $(BUILD)/$(LEVEL).gds -- klayout -b -r scripts/def_to_gds.py \
	  -rd def=$(BUILD)/6_final.def -rd gds=$(BUILD)/$(LEVEL).gds -rd top=$(LEVEL) \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd layouts="$(LEVEL_GDS)"

# The placed layout as DEF, for signoff run --early
def: place

# The placed netlist
netlist: place
	@$(STAGE) netlist --dir $(BUILD) --inputs $(BUILD)/3_place.odb flow/write_netlist.tcl $(LEVEL_SCRIPTS) \
	  --outputs $(BUILD)/3_place.v -- $(PNR_CMD) flow/write_netlist.tcl

equivalence: finish
	SYNTH_RTL="$(abspath $(RTL))" EQUIV_BUILD=$(BUILD) $(EQUIV_CMD) $(LEVEL) $(BUILD)/6_final.v

# Views of the routed partition for the top and for sign-off: abstract LEF and one timing model per corner
$(PARTITION_VIEWS): abstract-partition

.PHONY: abstract-partition
abstract-partition:
	@$(MAKE) --no-print-directory abstract LEVEL=eoc_partition BUILD=$(PARTITION_BUILD) \
	  SYNTH_SDC=constraints/eoc_partition.func.sdc FLOW_SDC=constraints/eoc_partition.flow.sdc

abstract: export ABSTRACT_SDC := $(abspath constraints/$(LEVEL).func.sdc)
abstract: finish
	@$(STAGE) abstract --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/6_final.odb $(BUILD)/$(ROUTED_STAGE).spef constraints/$(LEVEL).func.sdc $(LEVEL_SCRIPTS) flow/abstract.tcl \
	  --outputs $(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL)_slow.lib $(BUILD)/$(LEVEL)_typ.lib $(BUILD)/$(LEVEL)_fast.lib \
    $(BUILD)/$(LEVEL)_means_slow.txt $(BUILD)/$(LEVEL)_means_typ.txt $(BUILD)/$(LEVEL)_means_fast.txt \
	  -- sh -c 'for corner in slow typ fast; do ABSTRACT_CORNER=$$corner $(PNR_CMD) flow/abstract.tcl || exit 1; done'


include scripts/views.mk

# Both levels of version 1.0 from a clean checkout to GDS and their full sign-off runs, the ECO of version 1.1
# on them and its sign-off runs, the spare stage of version 1.2 on those and its sign-off runs, and the metal
# fix of version 1.3 on the 1.2 partition and its sign-off runs. Then version 2.1, the delivered block, from
# synthesis: its sign-off runs, the proofs of its gates and its equivalence with 1.3, the standalone
# constraints checked against sign-off, the project's own target scripts, the spare, pin and floorplan
# checks, the gate-level checks, the formal proofs and the strict antenna deck.
# SIGNOFF_FLAGS=--release judges every configuration by the release bars (make release)
SIGNOFF_FLAGS ?=
.PHONY: signoff release
# The spare clusters of 1.2 and 1.3, which have no read-side cluster p14 and no region counts
SPARE_TARGETS_1X = SPARE_CLUSTERS_PARTITION=flow/spare/eoc_partition.clusters.tsv SPARE_REGIONS=

signoff:
	$(MAKE) gds abstract spef LEVEL=eoc_partition
	signoff run signoff/eoc_partition.toml $(SIGNOFF_FLAGS) --out build/signoff-runs/partition-full
	$(MAKE) gds abstract spef LEVEL=eoc_top
	signoff run signoff/eoc_top.toml $(SIGNOFF_FLAGS) --out build/signoff-runs/top-full
	$(MAKE) eco-views eco-equivalence
	$(PYTHON) $(ECO_SRC)/tests/unit/run_units.py --jobs 4
	signoff run signoff/eoc_partition_1.1.toml $(SIGNOFF_FLAGS) --out build/signoff-runs/partition-1.1
	$(MAKE) eco-top-views
	signoff run signoff/eoc_top_1.1.toml $(SIGNOFF_FLAGS) --out build/signoff-runs/top-1.1
	$(MAKE) spare-views spare-equivalence
	$(PYTHON) $(SPARE_SRC)/tests/unit/run_units.py --jobs 4
	cd $(SPARE_SRC) && $(PYTHON) -m unittest tests/model/test_model.py
	$(MAKE) spare-targets PARTITION_DEF=$(SPARE_PARTITION)/6_final.def TOP_DEF=$(SPARE_TOP)/6_final.def \
	  PARTITION_LEF=$(SPARE_PARTITION)/eoc_partition.lef SPARES_USED= $(SPARE_TARGETS_1X)
	$(PYTHON) scripts/check_floorplan.py $(SPARE_PARTITION)/6_final.def --settings flow/lib/design.tcl --pending signoff/pending
	signoff run signoff/eoc_partition_1.2.toml $(SIGNOFF_FLAGS) --out build/signoff-runs/partition-1.2
	signoff run signoff/eoc_top_1.2.toml $(SIGNOFF_FLAGS) --out build/signoff-runs/top-1.2
	$(MAKE) metal-prove metal-views metal-equivalence
	$(PYTHON) $(METAL_SRC)/tests/unit/run_units.py --jobs 4
	cd $(METAL_SRC) && $(PYTHON) -m unittest tests/model/test_model.py
	$(MAKE) spare-targets PARTITION_DEF=$(METAL_PARTITION)/6_final.def TOP_DEF=$(METAL_TOP)/6_final.def \
	  PARTITION_LEF=$(METAL_PARTITION)/eoc_partition.lef SPARES_USED=flow/metal/eoc_partition.fix.tsv \
	  SPARES_REACH=build/targets-1.3/eoc_partition.spare_reach.tsv $(SPARE_TARGETS_1X)
	$(PYTHON) scripts/check_floorplan.py $(METAL_PARTITION)/6_final.def --settings flow/lib/design.tcl --pending signoff/pending
	signoff run signoff/eoc_partition_1.3.toml $(SIGNOFF_FLAGS) --out build/signoff-runs/partition-1.3
	signoff run signoff/eoc_top_1.3.toml $(SIGNOFF_FLAGS) --out build/signoff-runs/top-1.3
	$(MAKE) v2-views v2-equivalence power-formal power-formal-mutants race-test
	$(MAKE) power-equivalence || grep -q '^power-equivalence/eoc_partition ' signoff/pending
	signoff run signoff/eoc_partition_2.1.toml $(SIGNOFF_FLAGS) --out build/signoff-runs/partition-2.1
	signoff run signoff/eoc_top_2.1.toml $(SIGNOFF_FLAGS) --out build/signoff-runs/top-2.1
	$(MAKE) v2-checks
	$(MAKE) views LEVEL=eoc_partition
	$(MAKE) views LEVEL=eoc_top
	$(MAKE) handoff LEVEL=eoc_partition $(V2_TARGET_ARGS)
	$(MAKE) handoff LEVEL=eoc_top $(V2_TARGET_ARGS)
	$(MAKE) views-block
	$(MAKE) v2-targets
	$(MAKE) scan-check
	$(MAKE) reset-check
	$(MAKE) formal FORMAL_SOURCES=$(V2_SRC)/formal FORMAL_DIR=build/formal-2.1
	$(MAKE) antenna-strict ANTENNA_PARTITION_GDS=$(V2_PARTITION)/eoc_partition.gds \
	  ANTENNA_TOP_GDS=$(V2_TOP)/eoc_top.gds ANTENNA_DIR=build/antenna-2.1

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Small picture of the placed level for the documents, cut down to 32 colours
picture: place
	@PICTURE_DEF=$(RESULTS_DIR)/3_place.def PICTURE_PNG=$(abspath doc/images/$(LEVEL)_placed.png) PICTURE_WIDTH=640 \
	QT_QPA_PLATFORM=offscreen $(STAGE) picture --dir $(BUILD) --env PICTURE_WIDTH --inputs $(BUILD)/3_place.def flow/picture.tcl \
	  --outputs doc/images/$(LEVEL)_placed.png -- sh -c 'openroad -no_init -no_splash -exit flow/picture.tcl \
	  && convert $$PICTURE_PNG -colors 32 $$PICTURE_PNG'


# The same of the routed level, with its signal wires
picture-routed: finish
	@PICTURE_DEF=$(RESULTS_DIR)/6_final.def PICTURE_PNG=$(abspath doc/images/$(LEVEL)_routed.png) PICTURE_WIDTH=640 \
	PICTURE_NETS=1 QT_QPA_PLATFORM=offscreen $(STAGE) picture-routed --dir $(BUILD) --env PICTURE_WIDTH PICTURE_NETS \
	  --inputs $(BUILD)/6_final.def flow/picture.tcl --outputs doc/images/$(LEVEL)_routed.png \
	  -- sh -c 'openroad -no_init -no_splash -exit flow/picture.tcl && convert $$PICTURE_PNG -colors 32 $$PICTURE_PNG'

# The level's GDS as drawn, partitions' contents included, for the README
picture-gds: gds
	@$(STAGE) picture-gds --dir $(BUILD) --inputs $(BUILD)/$(LEVEL).gds scripts/gds_picture.py \
	  --outputs doc/images/$(LEVEL)_gds.png -- sh -c 'klayout -zz -r scripts/gds_picture.py \
	  -rd gds=$(BUILD)/$(LEVEL).gds -rd png=doc/images/$(LEVEL)_gds.png -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp \
	  -rd width=1280 && convert doc/images/$(LEVEL)_gds.png -colors 32 doc/images/$(LEVEL)_gds.png'

# One row of runs/runs.csv from the figures of a stage: make record RUN=name [RECORD_STAGE=cts]
RECORD_STAGE ?= place
record:
	$(PYTHON) scripts/record_run.py --run $(RUN) --level $(LEVEL) --build $(BUILD) --stage $(RECORD_STAGE) --table runs/runs.csv

clean:
	rm -rf $(BUILD)

# Landing checks: sign-off's function checks, the flow through detailed routing at both levels and its checks
ci:
	@scripts/ci.sh

# Gate-level checks on the routed netlists of both levels (after make finish at each level):
# scan shift through every chain, and reset from all-X state
.PHONY: scan-check reset-check
scan-check:
	$(PYTHON) scripts/check_gates.py scan --build-root $(V2_DIR)

reset-check:
	$(PYTHON) scripts/check_gates.py reset --build-root $(V2_DIR)
