# Survivors of the sign-off's mutants check on the 2.0 RTL, run on the delivered sources, included by the Makefile:
#   make power-formal-mutants   every row of formal/power/mutants.tsv fails its proof
# The proofs that the table names must first pass on those sources, with their controls failing.
# A mutant on which its proof passes, errs, times out or stays undecided fails the target, and so
# does a row whose edit cannot be applied.

POWER_MUTANT_TABLE ?= formal/power/mutants.tsv
POWER_MUTANTS_DIR ?= build/power-mutants
POWER_MUTANT_ORIGINAL = $(POWER_MUTANTS_DIR)/original

.PHONY: power-formal-mutants

# The proofs on the delivered sources go through power-formal's rule, pointed at a folder of their own
power-formal-mutants: power-src
	@names=$$($(PYTHON) scripts/apply_mutant.py names $(POWER_MUTANT_TABLE)) && \
	proofs=$$($(PYTHON) scripts/apply_mutant.py proofs $(POWER_MUTANT_TABLE)) || exit 1; \
	results="$$(for proof in $$proofs; do echo $(POWER_MUTANT_ORIGINAL)/$$proof.result; done)"; \
	results="$$results $$(for name in $$names; do echo $(POWER_MUTANTS_DIR)/$$name/result; done)"; \
	rm -rf $(POWER_MUTANTS_DIR); mkdir -p $(POWER_MUTANT_ORIGINAL); \
	$(MAKE) --no-print-directory -j $(POWER_JOBS) POWER_FORMAL_DIR=$(POWER_MUTANT_ORIGINAL) $$results || exit 1; \
	cat $$results; \
	failed=$$(cat $$results | grep -vc ' as expected'); \
	if [ $$failed -ne 0 ]; then echo "power-formal-mutants: FAIL ($$failed lines above)"; exit 1; fi; \
	echo "power-formal-mutants: PASS ($$(echo $$names | wc -w) mutants, each failing its proof)"

# sby marks a proof that found a counterexample with a file FAIL in its folder
$(POWER_MUTANTS_DIR)/%/result:
	@mkdir -p $(@D)
	@if ! proof=$$($(PYTHON) scripts/apply_mutant.py apply $(POWER_MUTANT_TABLE) $* $(POWER_SRC) $(@D)/src 2> $(@D)/apply.log); then \
	  echo "$* mutant: not applied, $$(tail -1 $(@D)/apply.log)" > $@; exit 0; fi; \
	prefix=$(abspath $(@D))/run; \
	(cd $(@D)/src/formal/power && sby -f --prefix $$prefix $$proof.sby proof) > $(@D)/sby.log 2>&1; \
	assertion=$$(grep -m 1 'failed assertion' $(@D)/sby.log | sed 's/.*failed assertion [^ ]*_witness_\.check_\([^ ]*\) at \(.*\)/\2, \1/'); \
	if [ -f $${prefix}_proof/FAIL ] && [ -n "$$assertion" ]; then \
	  echo "$* mutant, $$proof: FAIL as expected ($$assertion)" > $@; \
	else \
	  status=$$(cd $${prefix}_proof 2>/dev/null && ls PASS FAIL ERROR TIMEOUT UNKNOWN 2>/dev/null | xargs); \
	  echo "$* mutant, $$proof: not FAIL but '$${status:-no status}' (see $(@D)/sby.log)" > $@; \
	fi
