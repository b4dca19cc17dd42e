# Antenna check of both levels' final GDS with the kit's deck made stricter at run time

ANTENNA_DIR ?= build/antenna
ANTENNA_THREADS ?= 4
ANTENNA_PARTITION_GDS ?= build/eoc_partition/eoc_partition.gds
ANTENNA_PARTITION_CELL ?= eoc_partition
ANTENNA_TOP_GDS ?= build/eoc_top/eoc_top.gds
ANTENNA_TOP_CELL ?= eoc_top

.PHONY: antenna-strict antenna-strict-partition antenna-strict-top antenna-cases

# Both levels are run and judged even where the first fails
antenna-strict:
	@status=0; \
	$(MAKE) --no-print-directory antenna-strict-partition || status=1; \
	$(MAKE) --no-print-directory antenna-strict-top || status=1; \
	exit $$status

antenna-strict-partition:
	@scripts/antenna_strict.sh $(ANTENNA_PARTITION_GDS) $(ANTENNA_PARTITION_CELL) $(ANTENNA_DIR) $(ANTENNA_THREADS); \
	status=$$?; $(PYTHON) scripts/check_antenna.py $(ANTENNA_DIR)/$(ANTENNA_PARTITION_CELL).lyrdb || status=1; exit $$status

antenna-strict-top:
	@scripts/antenna_strict.sh $(ANTENNA_TOP_GDS) $(ANTENNA_TOP_CELL) $(ANTENNA_DIR) $(ANTENNA_THREADS); \
	status=$$?; $(PYTHON) scripts/check_antenna.py $(ANTENNA_DIR)/$(ANTENNA_TOP_CELL).lyrdb || status=1; exit $$status

# Hand-written reports that the check must pass or fail, and the strict deck on two small layouts
antenna-cases:
	bash tests/cases/antenna/run_cases.sh
