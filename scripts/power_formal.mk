# The clock gates of 2.0 on the banks that seldom load, on the delivered sources, included by the Makefile:
#   make power-src          the delivered sources (those of make v2-src)
#   make power-formal       one proof per group of bank gates that each bank holds while its gate is closed
#   make power-equivalence  their synthesis at both levels against the 1.3 RTL, gates taken as enables
# Every proof has a control task, the gate closing one cycle early, which must fail. Every other
# outcome (a failed proof, a control that passes, an undecided or timed-out task, an error) fails
# the target.

POWER_DIR ?= $(V2_DIR)
POWER_PATCHES ?= $(V2_PATCHES)
POWER_SRC = $(POWER_DIR)/src
POWER_COPIED = $(shell find rtl tb model designs tests tools formal -type f ! -name '*.pyc' | sort)
POWER_FORMAL_DIR ?= build/power-formal
POWER_PROOFS := skid word stale_count passed write_registers ahead pointer mark drops tdc_registers \
  tdc_payload ser_payload lanes snapshot counters counter_copy
POWER_JOBS ?= 3

.PHONY: power-src power-formal power-proofs power-synth power-equivalence

power-src:
	@test -n "$(POWER_PATCHES)" || { echo "power-src: no patch in eco/v2.0 or eco/v2.1"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@$(STAGE) power-src --dir $(POWER_DIR) \
	  --inputs $(ECO_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) $(POWER_PATCHES) scripts/eco_sources.py $(POWER_COPIED) \
	  --outputs $(POWER_SRC)/designs/eoc_partition.json $(POWER_SRC)/formal/power/gate_check.v \
	  -- $(PYTHON) scripts/eco_sources.py --out $(POWER_SRC) $(ECO_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) \
	    $(POWER_PATCHES)

POWER_RESULTS = $(foreach proof,$(POWER_PROOFS),$(POWER_FORMAL_DIR)/$(proof).result)

power-formal: power-src
	@mkdir -p $(POWER_FORMAL_DIR)
	@rm -f $(POWER_RESULTS)
	@$(MAKE) --no-print-directory -j $(POWER_JOBS) power-proofs
	@cat $(POWER_RESULTS)
	@failed=$$(grep -vh ' as expected$$' $(POWER_RESULTS) | wc -l); \
	if [ $$failed -ne 0 ]; then echo "power-formal: FAIL ($$failed tasks)"; exit 1; fi; \
	echo "power-formal: PASS ($(words $(POWER_PROOFS)) proofs and their controls)"

power-proofs: $(POWER_RESULTS)

# A proof's tasks must be exactly proof and control
$(POWER_FORMAL_DIR)/%.result:
	@prefix=$(abspath $(POWER_FORMAL_DIR))/$*; sources=$(POWER_SRC)/formal/power; \
	(cd $$sources && sby -f --prefix $$prefix $*.sby) > $(POWER_FORMAL_DIR)/$*.log 2>&1; \
	tasks=$$(cd $$sources && sby --dumptasks $*.sby | tr '\n' ' '); \
	if [ "$$tasks" != "proof control " ]; then echo "$*: tasks '$$tasks', not proof and control" > $@; fi; \
	for task in proof control; do \
	  case $$task in control) want=FAIL ;; *) want=PASS ;; esac; \
	  if [ -f $$prefix\_$$task/$$want ]; then echo "$* $$task: $$want as expected" >> $@; \
	  else echo "$* $$task: not $$want (see $(POWER_FORMAL_DIR)/$*.log)" >> $@; fi; \
	done

# Both levels from the delivered sources, with the flow's synthesis
POWER_RTL = $(sort $(wildcard $(POWER_SRC)/rtl/*.sv))

power-synth: power-src
	@$(MAKE) --no-print-directory synth LEVEL=eoc_partition BUILD=$(POWER_DIR)/eoc_partition RTL="$(POWER_RTL)"
	@$(MAKE) --no-print-directory synth LEVEL=eoc_top BUILD=$(POWER_DIR)/eoc_top RTL="$(POWER_RTL)"

# Each level's netlist against the 1.3 RTL, the top with the partition as a box; both run, and
# anything but a proof at either level fails the target
power-equivalence: power-synth metal-src
	@mkdir -p $(POWER_DIR)/eq
	@failed=""; for level in eoc_partition eoc_top; do \
	  $(POWER_EQUIV_CMD) $$level $(METAL_SRC)/rtl $(POWER_DIR)/$$level $(POWER_DIR)/eq/$$level \
	    > $(POWER_DIR)/eq/$$level.log 2>&1; status=$$?; \
	  echo "$$level: exit $$status, $$(grep -h 'Verdict' $(POWER_DIR)/eq/$$level.log | tail -1 | sed 's/.*Verdict: //' | cut -c1-160)"; \
	  [ $$status -eq 0 ] || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "power-equivalence: not proved:$$failed (logs in $(POWER_DIR)/eq)"; exit 1; fi; \
	echo "power-equivalence: PASS"
