# FORMAL PROOFS
# The named assertions of the scanner, dispatch, lanes, macro clock gates and
# replay flag, proven on each module alone, and the egress output stage held
# against release 1.4's, given the same skip rule, at the ports, with
# SymbiYosys. A run that fails,
# stops undecided or runs out of time fails the target. FORMAL_SOURCE is the tree that holds rtl/ and
# formal/.
FORMAL_DIR ?= $(BUILD)/formal
FORMAL_SOURCE ?= $(CURDIR)
FORMAL_PROOFS ?= scanner dispatch lane macro_clock replay_flag egress_output
FORMAL_TIMEOUT ?= 600

formal_runs_scanner = scanner
formal_runs_dispatch = dispatch_prove dispatch_cover
formal_runs_lane = lane
formal_runs_macro_clock = macro_clock
formal_runs_egress_output = egress_output

.PHONY: formal

formal:
	@rm -rf $(FORMAL_DIR) && mkdir -p $(FORMAL_DIR); \
	for proof in $(FORMAL_PROOFS); do \
	  ( cd $(FORMAL_SOURCE) && timeout $(FORMAL_TIMEOUT) sby -f --prefix $(abspath $(FORMAL_DIR))/$$proof formal/$$proof.sby ) \
	    > $(FORMAL_DIR)/$$proof.log 2>&1; \
	done; \
	python3 scripts/formal_judge.py $(foreach proof,$(FORMAL_PROOFS),$(foreach run,$(formal_runs_$(proof)), \
	  --run $(run)=$(abspath $(FORMAL_DIR))/$(run)))
formal_runs_replay_flag = replay_flag
