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

# Power survey of the ECO revision's released layout
# power-survey-signoff runs sign-off's power check on the layout, and
# power-survey reads it with the RTL's registers and the enables of the
# workload run.
SURVEY_SIGNOFF ?= build/signoff/lp_survey
SURVEY_LAYOUT_DIR ?= build/eco/flow
SURVEY_DIR ?= build/survey

.PHONY: power-survey-signoff power-survey power-survey-fault
power-survey-signoff:
	signoff run $(ECO_SIGNOFF_CONFIG) --only power --out $(SURVEY_SIGNOFF)

power-survey: eco-source
	@mkdir -p $(SURVEY_DIR)
	$(PYTHON) scripts/power_survey.py --signoff $(SURVEY_SIGNOFF) --netlist $(SURVEY_LAYOUT_DIR)/6_final.v \
	    --design $(ECO_DESIGN) --models $(ECO_SOURCE)/macros --simulator '$(RTL_SIMULATOR)' --work $(SURVEY_DIR) \
	    | tee $(SURVEY_DIR)/survey.out; exit $${PIPESTATUS[0]}

# The cases include a power table that misses 1 mW of cells, which must fail.
power-survey-fault:
	$(PYTHON) scripts/test_power_survey.py
