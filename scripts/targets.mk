# Targets that sign-off does not measure, over both levels: make targets (or any one of them)

# The delivered block is version 2.1
PARTITION_SIGNOFF ?= build/signoff-runs/partition-2.1
TOP_SIGNOFF ?= build/signoff-runs/top-2.1
TARGETS_DIR ?= build/targets
TARGET_THREADS ?= 4
CLOCK_PLAN ?= flow/clock_plan_2.1.csv
# Instance globs of the regional clock gates; empty counts every gate but the balance gates
REGIONAL_GATES ?= *u_clock_gate.u_cell *u_group.u_gate.u_cell
PARTITION_LEF ?= build/v2.1/eoc_partition/eoc_partition.lef
LATENCY_DESIGN ?= build/v2.1/src/design.json

# Views of the final layouts as sign-off writes them. A SPEF variable set to none times without those
# wires, which the checks then fail.
PARTITION_NETLIST ?= $(PARTITION_SIGNOFF)/layout/final.v
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
PARTITION_DEF ?= $(PARTITION_SIGNOFF)/layout/final.def
TOP_DEF ?= $(TOP_SIGNOFF)/layout/final.def
PARTITION_SPEF_slow ?= $(PARTITION_SIGNOFF)/parasitics/slow_1p08V_125C.spef
PARTITION_SPEF_fast ?= $(PARTITION_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
TOP_SPEF_slow ?= $(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
TOP_SPEF_fast ?= $(TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

# Each level's own SDC of a mode; the flat session applies the partition's path exceptions to every instance
TOP_SDC_func ?= constraints/eoc_top.func.sdc
TOP_SDC_shift ?= constraints/eoc_top.shift.sdc
PARTITION_SDC_func ?= constraints/eoc_partition.func.sdc
PARTITION_SDC_shift ?= constraints/eoc_partition.shift.sdc

# Kit cells and SRAMs alone: the partitions are timed from their netlists, not from their Liberty views
FLAT_LIBS_slow = $(SLOW_LIB) $(SRAM_SLOW_LIBS)
FLAT_LIBS_fast = $(FAST_LIB) $(SRAM_FAST_LIBS)

FLAT_RUNS := func_slow func_fast shift_slow shift_fast
FLAT_SCRIPTS := scripts/flat_timing.tcl scripts/clock_targets.tcl constraints/flow_output_budgets.tcl

.PHONY: targets flat-timing clock-targets clock-tables gray-targets ir-sum clock-slew floorplan-targets \
  latency-targets spare-targets targets-cases

# Every target, each judged even where an earlier one fails
TARGET_CHECKS := flat-timing clock-targets gray-targets ir-sum clock-slew floorplan-targets spare-targets latency-targets
targets:
	@failed=""; for check in $(TARGET_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "targets failed:$$failed"; exit 1; fi; echo "targets: all passed"

# One timer run for each mode and corner, rerun when a view or script changes
define flat_run
$(TARGETS_DIR)/$(1)_$(2)/timer.log: THREADS = $(TARGET_THREADS)
$(TARGETS_DIR)/$(1)_$(2)/timer.log: $(PARTITION_NETLIST) $(TOP_NETLIST) $(TOP_SDC_$(1)) $(PARTITION_SDC_$(1)) \
    $(FLAT_SCRIPTS) $(filter-out none,$(PARTITION_SPEF_$(2)) $(TOP_SPEF_$(2)))
	@mkdir -p $$(@D)
	@echo "flat timing: $(1) at $(2)"
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$$(FLAT_LIBS_$(2))" FLAT_SDC=$(TOP_SDC_$(1)) FLAT_REGIONAL_GATES="$(REGIONAL_GATES)" \
	FLAT_PARTITION_SDC=$(PARTITION_SDC_$(1)) FLAT_PARTITION_NETLIST=$(PARTITION_NETLIST) FLAT_TOP_NETLIST=$(TOP_NETLIST) \
	FLAT_PARTITION_SPEF=$(PARTITION_SPEF_$(2)) FLAT_TOP_SPEF=$(TOP_SPEF_$(2)) FLAT_REPORTS=$$(@D) \
	$$(PNR_CMD) scripts/flat_timing.tcl > $$@.part 2>&1 || { tail -n 5 $$@.part; exit 1; }
	@mv $$@.part $$@
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call flat_run,$(mode),$(corner)))))

flat-timing clock-targets gray-targets: THREADS = $(TARGET_THREADS)

flat-timing: $(foreach run,$(FLAT_RUNS),$(TARGETS_DIR)/$(run)/timer.log)
	$(PYTHON) scripts/check_targets.py timing --reports $(TARGETS_DIR)

# A region that misses its plan is open while signoff/pending lists its item
clock-targets: $(TARGETS_DIR)/func_slow/timer.log $(TARGETS_DIR)/func_fast/timer.log
	$(PYTHON) scripts/check_targets.py --pending signoff/pending clocks --reports $(TARGETS_DIR) --plan $(CLOCK_PLAN)

# As-built tables of doc/clock_tree.rst
clock-tables: $(foreach run,$(FLAT_RUNS),$(TARGETS_DIR)/$(run)/timer.log)
	$(PYTHON) scripts/clock_tables.py --reports $(TARGETS_DIR) --plan $(CLOCK_PLAN) --output doc/clock_tree_asbuilt.rst

gray-targets: $(TARGETS_DIR)/func_slow/timer.log $(TARGETS_DIR)/func_fast/timer.log
	$(PYTHON) scripts/check_targets.py gray --reports $(TARGETS_DIR)

ir-sum:
	$(PYTHON) scripts/check_targets.py ir --partition $(PARTITION_SIGNOFF)/report.json --top $(TOP_SIGNOFF)/report.json

clock-slew:
	$(PYTHON) scripts/check_targets.py slew $(wildcard constraints/*.sdc)

# Utilization, channels, outline and the rest of the floorplan rules on the final layouts
floorplan-targets:
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py $(PARTITION_DEF) --settings flow/lib/design.tcl --pending signoff/pending || status=1; \
	$(PYTHON) scripts/check_floorplan.py $(TOP_DEF) --lef $(PARTITION_LEF) --settings flow/lib/design.tcl \
	  --pending signoff/pending || status=1; \
	exit $$status

# Spare clusters, their reach, ties and isolation on the final layouts. After a metal fix of the partition,
# SPARES_USED names the fix's connection table and the reach of the spares left is written to SPARES_REACH.
SPARES_USED ?=
SPARES_REACH ?= $(TARGETS_DIR)/eoc_partition.spare_reach.tsv

SPARE_CLUSTERS_PARTITION ?= flow/spare/eoc_partition_2.0.clusters.tsv
SPARE_REGIONS ?= column pairs=10,read side=2,ring node=2

spare-targets:
	@status=0; \
	$(PYTHON) scripts/check_spares.py $(PARTITION_DEF) --clusters $(SPARE_CLUSTERS_PARTITION) \
	  $(if $(SPARE_REGIONS),--regions "$(SPARE_REGIONS)") \
	  $(if $(SPARES_USED),--used $(SPARES_USED) --reach-out $(SPARES_REACH)) || status=1; \
	$(PYTHON) scripts/check_spares.py $(TOP_DEF) --clusters flow/spare/eoc_top.clusters.tsv --lef $(PARTITION_LEF) \
	  || status=1; \
	exit $$status

# Pass-through and request-to-FIFO-write latency, each in clk_tdc cycles
latency-targets:
	@status=0; \
	test -f $(LATENCY_DESIGN) || { echo "latency-targets: no $(LATENCY_DESIGN) (make v2-src)"; exit 1; }; \
	LATENCY_DESIGN=$(LATENCY_DESIGN) $(PYTHON) tests/latency/run_passthrough.py || status=1; \
	LATENCY_DESIGN=$(LATENCY_DESIGN) $(PYTHON) tests/latency/run_latency.py || status=1; \
	exit $$status

# Bad inputs that each check must fail, and good ones that it must pass
targets-cases:
	$(PYTHON) tests/targets/run_cases.py
