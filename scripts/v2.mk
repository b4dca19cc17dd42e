# Version 2.1, the delivered block: the 2.0 sources (the function of 1.3 with the clock gates for power)
# with the handshake mend of eco/v2.1, laid out from synthesis. Included by the Makefile:
#   make v2-partition v2-top     both levels from synthesis to the final DEF and netlist
#   make v2-views                GDS, abstract, timing views and parasitics of both levels
#   make v2-equivalence          each routed netlist against the 2.1 RTL
#   make v2-checks               floorplan and spare rules, and the pins and outline of 1.3
#   make v2-slack                slack of every stage at both corners
#   make v2-power                power estimates of the partition at placement, after the tree and routed
#   make v2-power-reference      the same estimate on the routed 1.3 partition
#   make v2-clock-targets        insertion delay, skew, regions against the plan, gated share
#   make v2-picture              pictures of both routed levels with their spare clusters
# The targets run the main stages on build/v2.1 with V2_LAYOUT=1, which turns on the settings below.
# Version 2.0 itself is built by the same targets at its release commit (tag v2.0).

V2_VERSION := 2.1
V2_DIR ?= build/v$(V2_VERSION)
V2_PATCHES ?= $(sort $(wildcard eco/v2.0/*.patch eco/v2.1/*.patch))
V2_SRC = $(V2_DIR)/src
V2_PARTITION = $(V2_DIR)/eoc_partition
V2_TOP = $(V2_DIR)/eoc_top

# Spare clusters of 2.0: those of 1.2 at the top, and a second read-side cluster in the partition
FLOW_SPARE_CLUSTERS_eoc_partition := flow/spare/eoc_partition_2.0.clusters.tsv
FLOW_SPARE_CLUSTERS_eoc_top := flow/spare/eoc_top.clusters.tsv

# Layout settings of 2.0
ifeq ($(V2_LAYOUT),1)
  # The released outline, as the 1.3 partition's LEF gives it; the top follows from the partition
  FLOORPLAN_OUTLINE_eoc_partition := 1626.24 1186.92
  export FLOORPLAN_OUTLINE := $(FLOORPLAN_OUTLINE_$(LEVEL))

  # Spare clusters go in right after the first global placement
  export FLOW_SPARE_CLUSTERS := $(abspath $(FLOW_SPARE_CLUSTERS_$(LEVEL)))
  PLACE_INPUTS := flow/spare/spares.tcl $(FLOW_SPARE_CLUSTERS_$(LEVEL))

  # Clock trees
  # Leaves of sg13g2_buf_2 and no sg13g2_buf_16 above them. Most of the tree's power is in the leaves
  # of the ungated branches, which sg13g2_buf_8 and sg13g2_buf_4 drove before.
  export CTS_BUFFER_ARGS := -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_2

  # The regional gates are the partition and pair gates and the counter groups' gates. Each other gate
  # of 2.0 gates a bank of registers, and at the top it gets a delay line of its own.
  export REGIONAL_GATES := *u_clock_gate.u_cell *u_group.u_gate.u_cell

  # The top's lines aim 0.045 ns (slow corner) past 1.05 times the partition's mean. With the plain
  # aim, sign-off's Gray count B missed its budget by 0.045 ns. The fast corner's output hold of gray_a
  # and of col_ack in shift gives up about half of what is added here.
  LINE_AIM_LATE_eoc_top := 0.045
  export LINE_AIM_LATE := $(LINE_AIM_LATE_$(LEVEL))
  CTS_ENV := $(if $(LINE_AIM_LATE),LINE_AIM_LATE)

  # Power recovery on the routed layout, between the ECO round and the final files
  ROUTED_TARGET := power
  ROUTED_STAGE := 5_4_power

  FLOW_ENV := FLOORPLAN_OUTLINE FLOW_SPARE_CLUSTERS CTS_BUFFER_ARGS REGIONAL_GATES
endif

# The 2.1 RTL goes to the main stages as the shell lists it, since the sources are written by v2-src
V2_STAGES = $(MAKE) --no-print-directory V2_LAYOUT=1 RTL="$$(ls $(V2_SRC)/rtl/*.sv | tr '\n' ' ')"

.PHONY: v2-src v2-partition v2-top v2-views v2-equivalence power

# Sources of 2.1: those of 1.3 with the patches of eco/v2.0 and eco/v2.1
v2-src:
	@mkdir -p $(V2_DIR)
	@$(STAGE) v2-src --dir $(V2_DIR) \
	  --inputs $(ECO_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) $(V2_PATCHES) scripts/eco_sources.py $(ECO_COPIED) \
	  --outputs $(V2_SRC)/designs/eoc_partition.json \
	  -- $(PYTHON) scripts/eco_sources.py --out $(V2_SRC) $(ECO_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) $(V2_PATCHES)

v2-partition: v2-src
	@$(V2_STAGES) finish LEVEL=eoc_partition BUILD=$(V2_PARTITION)

v2-top: v2-partition
	@$(V2_STAGES) place LEVEL=eoc_top BUILD=$(V2_TOP) PARTITION_BUILD=$(V2_PARTITION)
	@$(MAKE) --no-print-directory v2-clock-plan
	@$(V2_STAGES) finish LEVEL=eoc_top BUILD=$(V2_TOP) PARTITION_BUILD=$(V2_PARTITION)

# Final views of both levels: GDS, abstract and timing views (one session a corner), parasitics
v2-views: v2-top
	@$(V2_STAGES) gds abstract spef LEVEL=eoc_partition BUILD=$(V2_PARTITION)
	@$(V2_STAGES) gds abstract spef LEVEL=eoc_top BUILD=$(V2_TOP) PARTITION_BUILD=$(V2_PARTITION)

# Each routed netlist against the 2.1 RTL, as make equivalence does for 1.0
v2-equivalence: v2-top
	@$(V2_STAGES) equivalence LEVEL=eoc_partition BUILD=$(V2_PARTITION)
	@$(V2_STAGES) equivalence LEVEL=eoc_top BUILD=$(V2_TOP) PARTITION_BUILD=$(V2_PARTITION)

# Worst setup and hold slack of every stage at both corners, from the flow's timer, in reports/stage_slack.tsv
V2_SLACK_STAGES := 3_place 4_cts 5_1_grt 5_2_route 5_3_eco 5_4_power
.PHONY: v2-slack v2-slack-level
v2-slack: v2-top
	@$(MAKE) --no-print-directory v2-slack-level V2_LAYOUT=1 LEVEL=eoc_partition BUILD=$(V2_PARTITION)
	@$(MAKE) --no-print-directory v2-slack-level V2_LAYOUT=1 LEVEL=eoc_top BUILD=$(V2_TOP) PARTITION_BUILD=$(V2_PARTITION)

v2-slack-level:
	@printf 'stage\tsetup_slow_ns\tsetup_fast_ns\thold_slow_ns\thold_fast_ns\n' > $(BUILD)/reports/stage_slack.tsv
	@for stage in $(V2_SLACK_STAGES); do \
	  SLACK_STAGE=$$stage $(PNR_CMD) flow/stage_slack.tcl > $(BUILD)/logs/slack-$$stage.log 2>&1 \
	    || { tail -n 5 $(BUILD)/logs/slack-$$stage.log; exit 1; }; done
	@sed 's/^/$(LEVEL) /' $(BUILD)/reports/stage_slack.tsv

# Floorplan and spare rules on the final layouts, and the pins and outline of 1.3 kept at both levels
V2_REGIONS := column pairs=10,read side=2,ring node=2
.PHONY: v2-checks v2-layout-checks
v2-layout-checks: v2-views
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py $(V2_PARTITION)/6_final.def --settings flow/lib/design.tcl \
	  --pending signoff/pending || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(V2_TOP)/6_final.def --lef $(V2_PARTITION)/eoc_partition.lef \
	  --settings flow/lib/design.tcl --pending signoff/pending || status=1; \
	$(PYTHON) scripts/check_spares.py $(V2_PARTITION)/6_final.def --clusters $(FLOW_SPARE_CLUSTERS_eoc_partition) \
	  --regions "$(V2_REGIONS)" || status=1; \
	$(PYTHON) scripts/check_spares.py $(V2_TOP)/6_final.def --clusters $(FLOW_SPARE_CLUSTERS_eoc_top) \
	  --lef $(V2_PARTITION)/eoc_partition.lef || status=1; \
	exit $$status

# The same with the pins and outline of 1.3, whose layouts make signoff builds first
v2-checks: v2-layout-checks
	@status=0; \
	$(PYTHON) scripts/compare_pins.py $(METAL_PARTITION)/eoc_partition.lef $(V2_PARTITION)/eoc_partition.lef || status=1; \
	$(PYTHON) scripts/compare_pins.py $(METAL_TOP)/eoc_top.lef $(V2_TOP)/eoc_top.lef || status=1; \
	exit $$status

# Pictures of both routed levels with the spare clusters highlighted, cut down to 32 colours
.PHONY: v2-picture v2-picture-level
v2-picture: v2-views
	@$(MAKE) --no-print-directory v2-picture-level LEVEL=eoc_partition BUILD=$(V2_PARTITION) PICTURE_WIDTH=640
	@$(MAKE) --no-print-directory v2-picture-level LEVEL=eoc_top BUILD=$(V2_TOP) PARTITION_BUILD=$(V2_PARTITION) \
	  PICTURE_WIDTH=1280

v2-picture-level:
	@PICTURE_DEF=$(abspath $(BUILD))/6_final.def PICTURE_PNG=$(abspath doc/images/$(LEVEL)_$(V2_VERSION)_routed.png) \
	PICTURE_HIGHLIGHT='spare_*' QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	convert doc/images/$(LEVEL)_$(V2_VERSION)_routed.png -colors 32 doc/images/$(LEVEL)_$(V2_VERSION)_routed.png

# Power recovery: cells with slack to spare go down in size on the routed layout
power: eco
	@$(STAGE) power --dir $(BUILD) --env $(STAGE_ENV) --fail-on $(FAIL_ON) \
	  --inputs $(BUILD)/5_3_eco.odb $(FLOW_SDCS) $(LEVEL_SCRIPTS) flow/tree_reports.tcl flow/eco/figures.tcl flow/power.tcl \
	  --outputs $(BUILD)/5_4_power.odb $(BUILD)/5_4_power.spef -- $(PNR_CMD) flow/power.tcl

# Power estimates
# A stage's netlist runs the testbench's workload run, and the open timer reads that run's activity with
# the stage's parasitics at the typical corner: placement estimates up to global routing, the extraction
# after. The place-and-route tool's own power report gives a scan flop about two thirds of the internal
# power that sign-off's timer gives it, so the open timer reads them (TIMER_CMD). An estimate judges a
# layout's settings before sign-off, and is never a sign-off figure.
ESTIMATE_STAGE ?= 4_cts
ESTIMATE_DIR = $(BUILD)/estimate
ESTIMATE_DESIGN ?= $(V2_SRC)/designs/eoc_partition.json
ESTIMATE_SPEF ?= $(if $(filter 5_2_route 5_3_eco 5_4_power,$(ESTIMATE_STAGE)),$(BUILD)/$(ESTIMATE_STAGE).spef)
ESTIMATE_FILES = $(ESTIMATE_DIR)/$(ESTIMATE_STAGE)

# The partition at placement, behind the tree and routed with the power recovery
.PHONY: v2-power v2-power-reference
v2-power: v2-partition
	@for stage in 3_place 4_cts 5_4_power; do \
	  $(MAKE) --no-print-directory power-estimate V2_LAYOUT=1 LEVEL=eoc_partition BUILD=$(V2_PARTITION) \
	    ESTIMATE_STAGE=$$stage || exit 1; done

# The same estimate on the routed 1.3 partition and its sources, to set against sign-off's figure of
# run partition-1.3 (15.46 mW); V2_REFERENCE_BUILD names the 1.3 partition's build folder
V2_REFERENCE_BUILD ?= $(METAL_PARTITION)
V2_REFERENCE = $(V2_DIR)/reference-1.3
v2-power-reference: metal-src
	@mkdir -p $(V2_REFERENCE)
	cp -p $(V2_REFERENCE_BUILD)/6_final.odb $(V2_REFERENCE_BUILD)/6_final_typ.spef $(V2_REFERENCE)/
	@$(MAKE) --no-print-directory power-estimate LEVEL=eoc_partition BUILD=$(V2_REFERENCE) ESTIMATE_STAGE=6_final \
	  ESTIMATE_SPEF=$(V2_REFERENCE)/6_final_typ.spef ESTIMATE_DESIGN=$(METAL_SRC)/designs/eoc_partition.json

.PHONY: power-estimate
power-estimate:
	@test "$(LEVEL)" = eoc_partition || { echo "power-estimate: the partition only"; exit 1; }
	@$(STAGE) estimate-files-$(ESTIMATE_STAGE) --dir $(BUILD) --inputs $(BUILD)/$(ESTIMATE_STAGE).odb flow/stage_files.tcl \
	  $(LEVEL_SCRIPTS) --outputs $(ESTIMATE_FILES).v $(ESTIMATE_FILES).def \
	  -- env ESTIMATE_STAGE=$(ESTIMATE_STAGE) ESTIMATE_DIR=$(abspath $(ESTIMATE_DIR)) $(PNR_CMD) flow/stage_files.tcl
	@$(STAGE) estimate-sim-$(ESTIMATE_STAGE) --dir $(BUILD) \
	  --inputs $(ESTIMATE_FILES).v $(ESTIMATE_DESIGN) scripts/power_sim.py tools/sim.py tools/power_sim.f \
	    $$(find $(dir $(ESTIMATE_DESIGN)).. -name '*.sv' | sort) \
	  --outputs $(ESTIMATE_FILES).saif \
	  -- $(PYTHON) scripts/power_sim.py --design $(ESTIMATE_DESIGN) --netlist $(ESTIMATE_FILES).v \
	    --saif $(ESTIMATE_FILES).saif --log $(ESTIMATE_FILES).sim.log
	@$(STAGE) estimate-$(ESTIMATE_STAGE) --dir $(BUILD) \
	  --inputs $(ESTIMATE_FILES).def $(ESTIMATE_FILES).saif $(ESTIMATE_SPEF) scripts/power_estimate.tcl \
	    constraints/$(LEVEL).func.sdc \
	  --outputs $(ESTIMATE_FILES).metrics \
	  -- env ESTIMATE_DEF=$(ESTIMATE_FILES).def ESTIMATE_SAIF=$(ESTIMATE_FILES).saif ESTIMATE_SPEF=$(ESTIMATE_SPEF) \
	    ESTIMATE_TREE=$(if $(filter 3_place,$(ESTIMATE_STAGE)),0,1) ESTIMATE_SDC=constraints/$(LEVEL).func.sdc \
	    ESTIMATE_SCOPE="$$($(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1]))["bench"]; print(d["top"] + "." + d["instance"])' $(ESTIMATE_DESIGN))" \
	    ESTIMATE_REPORT=$(ESTIMATE_FILES) $(TIMER_CMD) scripts/power_estimate.tcl
	@sed 's/^/$(ESTIMATE_STAGE) /' $(ESTIMATE_FILES).metrics

# Clock targets of the assembled block: insertion delay, skew, each region against the plan, and the
# clk_tdc registers behind regional gates, from flat timing of both levels' final netlists. They time what
# sign-off's runs partition-2.1 and top-2.1 write, as the 1.3 targets do; V2_TARGETS_FROM=flow times the
# flow's own netlists and extraction instead, before those runs exist.
V2_SIGNOFF_PARTITION ?= build/signoff-runs/partition-2.1
V2_SIGNOFF_TOP ?= build/signoff-runs/top-2.1
V2_CLOCK_PLAN ?= flow/clock_plan_2.1.csv
V2_TARGETS = TARGETS_DIR=$(V2_DIR)/targets CLOCK_PLAN=$(V2_CLOCK_PLAN) PARTITION_SIGNOFF=$(V2_SIGNOFF_PARTITION) \
  TOP_SIGNOFF=$(V2_SIGNOFF_TOP) PARTITION_LEF=$(V2_PARTITION)/eoc_partition.lef \
  REGIONAL_GATES="*u_clock_gate.u_cell *u_group.u_gate.u_cell"
ifeq ($(V2_TARGETS_FROM),flow)
  V2_TARGETS += TARGETS_DIR=$(V2_DIR)/targets-flow PARTITION_NETLIST=$(V2_PARTITION)/6_final.v \
    TOP_NETLIST=$(V2_TOP)/6_final.v $(foreach corner,slow fast,PARTITION_SPEF_$(corner)=$(V2_PARTITION)/6_final_$(corner).spef \
    TOP_SPEF_$(corner)=$(V2_TOP)/6_final_$(corner).spef)
endif

.PHONY: v2-clock-targets v2-clock-plan
v2-clock-targets:
	@$(MAKE) --no-print-directory clock-targets $(V2_TARGETS)

# The clock plan from the clock budget, the top's placement and the kit's Liberty, written before the top's
# tree is built and compared with the committed plan: make v2-top runs it between placement and the tree
# stage. V2_PLAN_WRITE=1 writes the committed plan instead.
V2_PLAN_LIBS = --slow-lib $(SLOW_LIB) $(SRAM_SLOW_LIBS) --fast-lib $(FAST_LIB) $(SRAM_FAST_LIBS)
v2-clock-plan:
	@$(PYTHON) scripts/clock_budget.py --budget flow/clock_budget.toml --top-def $(V2_TOP)/3_place.def \
	  --partition-lef $(V2_PARTITION)/eoc_partition.lef --rc $(PLATFORM_DIR)/setRC.tcl $(V2_PLAN_LIBS) \
	  --plan $(if $(filter 1,$(V2_PLAN_WRITE)),$(V2_CLOCK_PLAN),$(V2_DIR)/clock_plan.csv)
	@test "$(V2_PLAN_WRITE)" = 1 || cmp $(V2_DIR)/clock_plan.csv $(V2_CLOCK_PLAN) \
	  || { echo "v2-clock-plan: $(V2_CLOCK_PLAN) is not the plan of this budget and floorplan"; exit 1; }

# Block power: the final netlists of both levels run the workload run once, the top's own cells are
# estimated with the top's nets, and the partition's layout once for each of its four instances with that
# instance's nets. The partitions' views carry no power, so the top's own figure leaves them out. Sign-off
# counts each partition as its own run's figure, that of instance 0, so the block is given both ways:
# the top with four times partition 0, and the top with the four instances. BLOCK_TOP and BLOCK_PARTITION
# name the levels' build folders, BLOCK_DESIGN the top's design file and BLOCK_OUT the estimate's folder.
BLOCK_FIGURES = $(foreach name,top partition0 partition1 partition2 partition3,$(BLOCK_OUT)/$(name).metrics)
.PHONY: power-block v2-power-block v2-power-block-reference
power-block:
	@mkdir -p $(BLOCK_OUT)
	@$(STAGE) block-sim --dir $(BLOCK_OUT) \
	  --inputs $(BLOCK_TOP)/6_final.v $(BLOCK_PARTITION)/6_final.v $(BLOCK_DESIGN) scripts/power_sim.py tools/sim.py \
	    tools/power_sim.f $$(find $(dir $(BLOCK_DESIGN)) -name '*.sv' | sort) \
	  --outputs $(BLOCK_OUT)/block.saif \
	  -- $(PYTHON) scripts/power_sim.py --design $(BLOCK_DESIGN) --netlist $(BLOCK_TOP)/6_final.v \
	    --netlist $(BLOCK_PARTITION)/6_final.v --scope dut --saif $(BLOCK_OUT)/block.saif --log $(BLOCK_OUT)/block.sim.log
	@$(STAGE) block-top --dir $(BLOCK_OUT) \
	  --inputs $(BLOCK_TOP)/6_final.def $(BLOCK_TOP)/6_final_typ.spef $(BLOCK_OUT)/block.saif scripts/power_estimate.tcl \
	    constraints/eoc_top.func.sdc \
	  --outputs $(BLOCK_OUT)/top.metrics \
	  -- $(MAKE) --no-print-directory power-block-level LEVEL=eoc_top PARTITION_BUILD=$(BLOCK_PARTITION) \
	    BLOCK_LEVEL_BUILD=$(BLOCK_TOP) BLOCK_SCOPE=eoc_tb.dut BLOCK_NAME=top
	@for index in 0 1 2 3; do \
	  $(STAGE) block-partition$$index --dir $(BLOCK_OUT) \
	    --inputs $(BLOCK_PARTITION)/6_final.def $(BLOCK_PARTITION)/6_final_typ.spef $(BLOCK_OUT)/block.saif \
	      scripts/power_estimate.tcl constraints/eoc_partition.func.sdc \
	    --outputs $(BLOCK_OUT)/partition$$index.metrics \
	    -- $(MAKE) --no-print-directory power-block-level LEVEL=eoc_partition BLOCK_LEVEL_BUILD=$(BLOCK_PARTITION) \
	      "BLOCK_SCOPE=eoc_tb.dut.g_partition[$$index].u_partition" BLOCK_NAME=partition$$index || exit 1; done
	@awk '$$1 ~ /_mw$$/ { all[$$1] += $$2; if (FILENAME ~ /top/) own[$$1] = $$2; if (FILENAME ~ /partition0/) first[$$1] = $$2 } \
	  END { printf "%-24s %10s %10s %16s %16s\n", "figure (mW)", "top", "partition0", "top+4*partition0", "top+partitions"; \
	    for (name in all) printf "%-24s %10.3f %10.3f %16.3f %16.3f\n", name, own[name], first[name], \
	      own[name] + 4 * first[name], all[name] }' $(BLOCK_FIGURES) | sort | tee $(BLOCK_OUT)/block.metrics

.PHONY: power-block-level
power-block-level:
	ESTIMATE_DEF=$(BLOCK_LEVEL_BUILD)/6_final.def ESTIMATE_SAIF=$(BLOCK_OUT)/block.saif \
	ESTIMATE_SPEF=$(BLOCK_LEVEL_BUILD)/6_final_typ.spef ESTIMATE_TREE=1 ESTIMATE_SDC=constraints/$(LEVEL).func.sdc \
	ESTIMATE_SCOPE="$(BLOCK_SCOPE)" ESTIMATE_REPORT=$(BLOCK_OUT)/$(BLOCK_NAME) $(TIMER_CMD) scripts/power_estimate.tcl

v2-power-block: v2-views
	@$(MAKE) --no-print-directory power-block BLOCK_TOP=$(V2_TOP) BLOCK_PARTITION=$(V2_PARTITION) \
	  BLOCK_DESIGN=$(V2_SRC)/design.json BLOCK_OUT=$(V2_DIR)/block-estimate

# The same on the 1.3 block, to set against sign-off's figure of run top-1.3 (75.04 mW); V2_REFERENCE_TOP
# names the 1.3 top's build folder
V2_REFERENCE_TOP ?= $(METAL_TOP)
v2-power-block-reference: metal-src
	@$(MAKE) --no-print-directory power-block BLOCK_TOP=$(V2_REFERENCE_TOP) BLOCK_PARTITION=$(V2_REFERENCE_BUILD) \
	  BLOCK_DESIGN=$(METAL_SRC)/design.json BLOCK_OUT=$(V2_DIR)/block-estimate-1.3

# Every own target of the delivered block, from the sign-off runs partition-2.1 and top-2.1
V2_TARGET_ARGS = $(V2_TARGETS) LATENCY_DESIGN=$(V2_SRC)/design.json SPARES_USED= \
  SPARE_CLUSTERS_PARTITION=flow/spare/eoc_partition_2.0.clusters.tsv SPARE_REGIONS="$(V2_REGIONS)"
.PHONY: v2-targets
v2-targets:
	@$(MAKE) --no-print-directory targets $(V2_TARGET_ARGS)
