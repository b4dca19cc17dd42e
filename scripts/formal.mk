# Proofs that a surviving mutant cannot change the ports: make formal
# Each proof has a control task, a mutant or a start that does change them,
# which must fail. Every other outcome (a failed proof, a control that passes,
# an undecided or timed-out task, an error) fails the target.

FORMAL_DIR ?= build/formal
FORMAL_SOURCES ?= formal
FORMAL_PROOFS := walk_write request_sync snapshot_column

.PHONY: formal
formal:
	@mkdir -p $(FORMAL_DIR)
	@failed=""; for proof in $(FORMAL_PROOFS); do \
	  prefix=$(abspath $(FORMAL_DIR))/$$proof; \
	  (cd $(FORMAL_SOURCES) && sby -f --sequential --prefix $$prefix $$proof.sby) > $(FORMAL_DIR)/$$proof.log 2>&1 \
	    || failed="$$failed $$proof"; \
	  for task in $$(cd $(FORMAL_SOURCES) && sby --dumptasks $$proof.sby); do \
	    case $$task in control) want=FAIL ;; *) want=PASS ;; esac; \
	    if [ -f $$prefix\_$$task/$$want ]; then echo "$$proof $$task: $$want as expected"; \
	    else echo "$$proof $$task: not $$want (see $(FORMAL_DIR)/$$proof.log)"; failed="$$failed $$proof/$$task"; fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "formal: FAIL:$$failed"; exit 1; fi; \
	echo "formal: PASS"
