# Ring reset at the capture edge of the clk_ser handshake destination, included by the Makefile:
#   make race-test   the 2.1 sources present no write, and the 2.0 sources present one
# The 2.0 run must see the write on every run, which shows that the test still catches the fault.

RACE_DIR ?= build/race
RACE_PATCHES_2.0 := eco/readback.patch $(sort $(wildcard eco/v1.2/*.patch)) $(sort $(wildcard eco/v1.3/*.patch)) \
  $(sort $(wildcard eco/v2.0/*.patch))
RACE_PATCHES_2.1 := $(RACE_PATCHES_2.0) $(sort $(wildcard eco/v2.1/*.patch))

.PHONY: race-test race-sources

race-sources:
	@$(PYTHON) scripts/eco_sources.py --out $(RACE_DIR)/v2.0 $(RACE_PATCHES_2.0) > /dev/null
	@$(PYTHON) scripts/eco_sources.py --out $(RACE_DIR)/v2.1 $(RACE_PATCHES_2.1) > /dev/null

race-test: race-sources
	$(PYTHON) tests/race/run_race.py $(RACE_DIR)/v2.1 --expect none
	$(PYTHON) tests/race/run_race.py $(RACE_DIR)/v2.0 --expect write
