# Closure report on sign-off's extraction, in the router's timer

# CLOSURE_SIGNOFF is the sign-off run whose parasitics are read
CLOSURE_LAYOUT_DIR ?= $(LAYOUT_DIR)
CLOSURE_SIGNOFF ?= build/signoff/rotorua_ude
CLOSURE_DIR ?= $(CLOSURE_LAYOUT_DIR)/closure
CLOSURE_RUNS := func_slow func_fast shift_slow shift_fast


.PHONY: closure-report
closure-report:
	@mkdir -p $(CLOSURE_DIR)
	@for run in $(CLOSURE_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    spef=$(CLOSURE_SIGNOFF)/parasitics/$$( [ $$corner = slow ] && echo SS || echo FF ).spef; \
	    echo "closure: $$mode at the $$corner corner on $$spef"; \
	    RESULTS_DIR=$(CLOSURE_LAYOUT_DIR) CLOSURE_MODE=$$mode CLOSURE_CORNER=$$corner CLOSURE_SPEF=$$spef \
	        CLOSURE_REPORT=$(CLOSURE_DIR)/$$run.rpt laypnr -exit flow/closure_report.tcl \
	        > $(CLOSURE_DIR)/$$run.log 2>&1 || { tail -20 $(CLOSURE_DIR)/$$run.log; exit 1; }; \
	    grep -E "^closure " $(CLOSURE_DIR)/$$run.log | head -6; \
	done

# Claim loop by register file pair, on the flow's own extraction
.PHONY: claim-loop-pairs
claim-loop-pairs: $(CLOSURE_LAYOUT_DIR)/6_final.odb
	@RESULTS_DIR=$(CLOSURE_LAYOUT_DIR) laypnr -exit flow/claim_loop_pairs.tcl > $(CLOSURE_LAYOUT_DIR)/claim_loop_pairs.log 2>&1 \
	    || { tail -20 $(CLOSURE_LAYOUT_DIR)/claim_loop_pairs.log; exit 1; }
	@grep -E "^claim " $(CLOSURE_LAYOUT_DIR)/claim_loop_pairs.log
