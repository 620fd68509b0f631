# Project checks in the simulator

PYTHON ?= python3
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4

# Simulator commands
# The scripts fill in {files}, {top} and {plusargs}. Both runs are four-state,
# so registers start unknown. The netlist runs without its timing paths and
# checks.
RTL_SIMULATOR = poppy sim --threads $(CHECK_THREADS) --seed 1 -f {files} --top {top} {plusargs}
GATE_SIMULATOR = poppy sim -nospecify --threads $(CHECK_THREADS) --seed 1 -f {files} --top {top} {plusargs}

# Scan shift through every chain
SCAN_NETLIST ?= build/flow/3_place.v
SCAN_CHAINS ?= build/flow/scan_chains.tsv
SCAN_FAULT_CASES := $(wildcard tests/cases/scan_*.txt)

.PHONY: check-scan-shift check-scan-shift-faults
check-scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --work $(CHECKS_DIR)/scan_shift --simulator '$(GATE_SIMULATOR)'

check-scan-shift-faults:
	@mkdir -p $(CHECKS_DIR)
	@for case in $(SCAN_FAULT_CASES); do \
	    name=$$(basename $$case .txt); \
	    echo "scan shift fault: $$case"; \
	    mkdir -p $(CHECKS_DIR)/$$name; \
	    $(PYTHON) tests/scan_fault.py $(SCAN_NETLIST) $$case $(CHECKS_DIR)/$$name/netlist.v --chains $(SCAN_CHAINS) \
	        --chains-output $(CHECKS_DIR)/$$name/scan_chains.tsv || exit 1; \
	    $(PYTHON) scripts/scan_shift.py $(CHECKS_DIR)/$$name/netlist.v --chains $(CHECKS_DIR)/$$name/scan_chains.tsv \
	        --work $(CHECKS_DIR)/$$name --simulator '$(GATE_SIMULATOR)' > $(CHECKS_DIR)/$$name.out; status=$$?; \
	    cat $(CHECKS_DIR)/$$name.out; \
	    if [ $$status -eq 0 ]; then echo "scan shift fault: $$case passed, expected a failure"; exit 1; fi; \
	    for chain in $$(awk '!/^#/ && NF { print $$2 }' $$case | sort -u); do \
	        grep -Eq "^ +$$chain .*FAIL$$" $(CHECKS_DIR)/$$name.out || { echo "scan shift fault: chain $$chain did not fail"; exit 1; }; \
	    done; \
	    echo "scan shift fault: $$case failed as expected"; \
	done

# Unknown control outputs after reset
# The netlist run sees an unknown where the RTL's if statements hide it.
XCHECK_NETLIST ?= build/flow/3_place.v

.PHONY: check-xcheck check-xcheck-netlist check-xcheck-fault
check-xcheck:
	$(PYTHON) scripts/xcheck.py --work $(CHECKS_DIR)/xcheck --simulator '$(RTL_SIMULATOR)'

check-xcheck-netlist:
	$(PYTHON) scripts/xcheck.py --netlist $(XCHECK_NETLIST) --work $(CHECKS_DIR)/xcheck_netlist \
	    --simulator '$(GATE_SIMULATOR)'

# The fault leaves dma_valid without reset, so that output must be the one
# reported, whatever else the run finds.
check-xcheck-fault:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/xcheck.py --work $(CHECKS_DIR)/xcheck_fault --patch tests/cases/xcheck_unreset_register.patch \
	    --simulator '$(RTL_SIMULATOR)' > $(CHECKS_DIR)/xcheck_fault.out; status=$$?; \
	cat $(CHECKS_DIR)/xcheck_fault.out; \
	if [ $$status -eq 0 ]; then echo "xcheck fault: passed, expected a failure"; exit 1; fi; \
	grep -q '^dma_valid .*FAIL$$' $(CHECKS_DIR)/xcheck_fault.out || { echo "xcheck fault: dma_valid was not reported"; exit 1; }; \
	echo "xcheck fault: failed as expected, dma_valid unknown"

# SLVT share
SLVT_LAYOUT ?= build/flow/3_place.def

.PHONY: check-slvt check-slvt-fault
check-slvt:
	$(PYTHON) scripts/slvt_share.py $(SLVT_LAYOUT) --limit 28

check-slvt-fault:
	@if $(PYTHON) scripts/slvt_share.py tests/cases/slvt_over_limit.tsv --limit 28; then \
	    echo "slvt fault: passed, expected a failure"; exit 1; \
	fi; \
	echo "slvt fault: failed as expected"

# Port trace against the frozen RTL
# TRACE_REFERENCE names the commit of the freeze candidate. The runs that the
# RTL mends made differ are listed with their first differing cycle and
# ports, and every other run must match. The fault cases compare the current
# tree with a patched copy of itself, and hold the trace to a list without
# the send_limits run.
TRACE_REFERENCE ?=
TRACE_DIFFERENCES := tests/cases/trace_freeze_differences.tsv

.PHONY: check-trace check-trace-base check-trace-fault check-trace-listed-fault
check-trace: check-trace-base check-trace-eco

check-trace-base:
	@test -n "$(TRACE_REFERENCE)" || { echo "trace_compare: set TRACE_REFERENCE to the frozen commit"; \
	    echo "trace_compare: FAIL"; exit 1; }
	$(PYTHON) scripts/trace_compare.py $(TRACE_REFERENCE) --work $(CHECKS_DIR)/trace_compare \
	    --expected-differences $(TRACE_DIFFERENCES) --simulator '$(RTL_SIMULATOR)'

check-trace-listed-fault:
	@test -n "$(TRACE_REFERENCE)" || { echo "trace_compare: set TRACE_REFERENCE to the frozen commit"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@grep -v '^+test=send_limits' $(TRACE_DIFFERENCES) > $(CHECKS_DIR)/trace_listed_fault.tsv
	@$(PYTHON) scripts/trace_compare.py $(TRACE_REFERENCE) --work $(CHECKS_DIR)/trace_listed_fault \
	    --expected-differences $(CHECKS_DIR)/trace_listed_fault.tsv --simulator '$(RTL_SIMULATOR)' \
	    > $(CHECKS_DIR)/trace_listed_fault.out; status=$$?; \
	cat $(CHECKS_DIR)/trace_listed_fault.out; \
	if [ $$status -eq 0 ]; then echo "trace listed fault: passed, expected a failure"; exit 1; fi; \
	grep -Eq '^\+test=send_limits .*MISMATCH$$' $(CHECKS_DIR)/trace_listed_fault.out || \
	    { echo "trace listed fault: the send_limits run was not reported"; exit 1; }; \
	echo "trace listed fault: failed as expected, the unlisted send_limits difference is reported"

check-trace-fault:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/trace_compare.py . --patch tests/cases/trace_cq_active_late.patch \
	    --work $(CHECKS_DIR)/trace_fault --simulator '$(RTL_SIMULATOR)' > $(CHECKS_DIR)/trace_fault.out; status=$$?; \
	cat $(CHECKS_DIR)/trace_fault.out; \
	if [ $$status -eq 0 ]; then echo "trace fault: passed, expected a failure"; exit 1; fi; \
	grep -q "cq_active: reference" $(CHECKS_DIR)/trace_fault.out || { echo "trace fault: cq_active was not reported"; exit 1; }; \
	echo "trace fault: failed as expected, cq_active differs"

# Port trace of the ECO revision against the base
# With block_mcast_loopback clear in every context, the patched copy must
# drive every port as the tracked RTL does, under the base testbench. That
# testbench sets the bit (QP 50 in the multicast run, random contexts in the
# ring and ring_reset runs), so the key check's copy of the bit is held at 0
# in both trees.
# The fault case lets the copy skip without the bit, which the multicast
# run's returned packet to QP 50 must show.
ECO_TRACE_HOLD := u_key_check.chk_block_loopback

.PHONY: check-trace-eco check-trace-eco-fault
check-trace-eco: eco-source
	$(PYTHON) scripts/trace_compare.py . --candidate $(ECO_SOURCE) --force-low $(ECO_TRACE_HOLD) \
	    --work $(CHECKS_DIR)/trace_eco --simulator '$(RTL_SIMULATOR)'

check-trace-eco-fault: eco-source
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/trace_compare.py . --candidate $(ECO_SOURCE) --force-low $(ECO_TRACE_HOLD) \
	    --patch tests/cases/trace_eco_skip_without_bit.patch --work $(CHECKS_DIR)/trace_eco_fault \
	    --simulator '$(RTL_SIMULATOR)' > $(CHECKS_DIR)/trace_eco_fault.out; status=$$?; \
	cat $(CHECKS_DIR)/trace_eco_fault.out; \
	if [ $$status -eq 0 ]; then echo "trace eco fault: passed, expected a failure"; exit 1; fi; \
	grep -Eq '^\+test=multicast .*MISMATCH$$' $(CHECKS_DIR)/trace_eco_fault.out || \
	    { echo "trace eco fault: the multicast run did not differ"; exit 1; }; \
	echo "trace eco fault: failed as expected, the multicast run differs"

# Port trace of the length-check revision against the grade
# The revision's testbench runs on its RTL and on the grade's. A run that
# posts a work request above 4,096 bytes is compared up to the clk edge that
# accepts the first one, where the two revisions part, and any other run is
# compared whole.
# The fault case holds wr_ready low one more cycle after a 4,096-byte
# request. The send_limits run posts one ahead of its first long request, so
# that run must differ before its cut.
MTU_TRACE_LIMIT := 4096

.PHONY: check-trace-mtu check-trace-mtu-fault
check-trace-mtu: mtu-source grade-source
	$(PYTHON) scripts/trace_compare.py $(GRADE_SOURCE) --candidate $(MTU_SOURCE) --bench $(MTU_SOURCE) \
	    --cut-above-length $(MTU_TRACE_LIMIT) --work $(CHECKS_DIR)/trace_mtu --simulator '$(RTL_SIMULATOR)'

check-trace-mtu-fault: mtu-source grade-source
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/trace_compare.py $(GRADE_SOURCE) --candidate $(MTU_SOURCE) --bench $(MTU_SOURCE) \
	    --cut-above-length $(MTU_TRACE_LIMIT) --patch tests/cases/trace_mtu_ready_late.patch \
	    --work $(CHECKS_DIR)/trace_mtu_fault --simulator '$(RTL_SIMULATOR)' > $(CHECKS_DIR)/trace_mtu_fault.out; \
	status=$$?; cat $(CHECKS_DIR)/trace_mtu_fault.out; \
	if [ $$status -eq 0 ]; then echo "trace mtu fault: passed, expected a failure"; exit 1; fi; \
	grep -Eq '^\+test=send_limits .*MISMATCH$$' $(CHECKS_DIR)/trace_mtu_fault.out || \
	    { echo "trace mtu fault: the send_limits run did not differ"; exit 1; }; \
	grep -q '^trace_compare: +test=send_limits: first mismatch at clk cycle' $(CHECKS_DIR)/trace_mtu_fault.out || \
	    { echo "trace mtu fault: the send_limits run did not differ before its first long request"; exit 1; }; \
	echo "trace mtu fault: failed as expected, the send_limits run differs before its first long request"

# Port trace of the low-power revision against the ECO revision
# Both copies run the ECO revision's testbench, and every run is compared
# whole from the first clk edge, so the cycles of each core and ring reset
# and those after it are compared too.
LP_TRACE = $(PYTHON) scripts/trace_compare.py $(ECO_SOURCE) --candidate $(LP_SOURCE) --bench $(ECO_SOURCE) \
    --simulator '$(RTL_SIMULATOR)'

.PHONY: check-trace-lp check-trace-lp-fault
check-trace-lp: eco-source lp-source
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; $(LP_TRACE) --work $(CHECKS_DIR)/trace_lp | tee $(CHECKS_DIR)/trace_lp.out
	@awk '/^\+/ { runs++; cycles += $$(NF-1); if ($$(NF-1) == 0) empty++ } \
	    END { printf "trace lp: %d runs, %d clk cycles compared\n", runs, cycles; exit (runs == 0 || empty > 0) }' \
	    $(CHECKS_DIR)/trace_lp.out || { echo "trace lp: a run compared no cycle"; exit 1; }

# Each case plants a difference that shows at one port only while one reset
# is asserted: the ring node clears its forwarded flit in a ring reset, and
# the DMA port registers take a stale queue entry in a core reset. The named
# run must differ first at that port, in a cycle in which that reset pin is
# low. Entries are case:run:port:pin.
LP_TRACE_CASES := trace_lp_ring_out_reset:ring_reset:ring_out_data:ring_rst_n \
    trace_lp_dma_port_reset:core_reset:dma_data:rst_n

check-trace-lp-fault: eco-source lp-source
	@mkdir -p $(CHECKS_DIR)
	@for entry in $(LP_TRACE_CASES); do \
	    IFS=: read -r name run port pin <<< "$$entry"; \
	    out=$(CHECKS_DIR)/$$name.out; \
	    echo "trace lp fault: tests/cases/$$name.patch, which the $$run run must show"; \
	    $(LP_TRACE) --patch tests/cases/$$name.patch --work $(CHECKS_DIR)/$$name > $$out; status=$$?; \
	    cat $$out; \
	    if [ $$status -eq 0 ]; then echo "trace lp fault: $$name passed, expected a failure"; exit 1; fi; \
	    grep -Eq "^\+test=$$run .*MISMATCH$$" $$out || { echo "trace lp fault: the $$run run did not differ"; exit 1; }; \
	    sed -n "/^trace_compare: +test=$$run: first mismatch/,/^[^ ]/p" $$out | grep -q "^    $$port: reference" || \
	        { echo "trace lp fault: the $$run run did not differ at $$port"; exit 1; }; \
	    cycle=$$(sed -n "s/^trace_compare: +test=$$run: first mismatch at clk cycle \([0-9]*\)$$/\1/p" $$out); \
	    level=$$(awk -v cycle="$$cycle" -v pin="$$pin:input" \
	        'NR == 1 { for (i = 1; i <= NF; i++) if ($$i == pin) column = i } column && $$1 == cycle { print $$column }' \
	        $(CHECKS_DIR)/$$name/reference_test_$$run.trace); \
	    if [ "$$level" != 0 ]; then \
	        echo "trace lp fault: the $$run run first differs in cycle $$cycle, where $$pin is '$$level'"; exit 1; \
	    fi; \
	    echo "trace lp fault: $$name failed as expected, $$port differs in cycle $$cycle of the $$run run with $$pin low"; \
	done

# Port trace of the low-power revision on the crossing testbench
# The testbench in tests/crossing resets one domain of the ring crossing alone
# after an odd number of core accesses and with an access in flight, which
# the revision's testbench never does. Every run is compared whole, and each
# must pass its own checks on both copies.
CROSSING_BENCH := tests/crossing

.PHONY: check-trace-lp-crossing
check-trace-lp-crossing: eco-source lp-source
	@mkdir -p $(CHECKS_DIR)
	@set -o pipefail; $(PYTHON) scripts/trace_compare.py $(ECO_SOURCE) --candidate $(LP_SOURCE) \
	    --bench $(CROSSING_BENCH) --simulator '$(RTL_SIMULATOR)' --work $(CHECKS_DIR)/trace_lp_crossing \
	    | tee $(CHECKS_DIR)/trace_lp_crossing.out
	@awk '/^\+/ { runs++; cycles += $$(NF-1); if ($$(NF-1) == 0) empty++; if ($$2 != "PASS" || $$3 != "PASS") failed++ } \
	    END { printf "trace lp crossing: %d runs, %d clk cycles compared, %d with a failed check\n", runs, cycles, failed; \
	          exit (runs == 0 || empty > 0 || failed > 0) }' \
	    $(CHECKS_DIR)/trace_lp_crossing.out || { echo "trace lp crossing: a run compared no cycle or failed its checks"; exit 1; }

# The fault case leaves out the owed core reset of the crossing, and the
# core_reset_twice run, whose second reset falls while the ring side still
# shows the first, must then fail its own checks on the low-power copy.
.PHONY: check-trace-lp-crossing-fault
check-trace-lp-crossing-fault: eco-source lp-source
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/trace_compare.py $(ECO_SOURCE) --candidate $(LP_SOURCE) --bench $(CROSSING_BENCH) \
	    --patch tests/cases/crossing_reset_not_owed.patch --simulator '$(RTL_SIMULATOR)' \
	    --work $(CHECKS_DIR)/trace_lp_crossing_fault > $(CHECKS_DIR)/trace_lp_crossing_fault.out; status=$$?; \
	cat $(CHECKS_DIR)/trace_lp_crossing_fault.out; \
	if [ $$status -eq 0 ]; then echo "trace lp crossing fault: passed, expected a failure"; exit 1; fi; \
	grep -Eq '^\+test=core_reset_twice +PASS +FAIL ' $(CHECKS_DIR)/trace_lp_crossing_fault.out || \
	    { echo "trace lp crossing fault: the core_reset_twice run did not fail on the planted copy"; exit 1; }; \
	echo "trace lp crossing fault: failed as expected, core_reset_twice fails without the owed reset"

# Port trace of the 512-entry derivative against the low-power revision
# Both copies run the derivative's testbench, which names in every run the
# clk edge that accepts the work request of the first lookup whose outcome
# differs between 256 and 512 entries. Each run is compared up to that edge,
# where the two revisions part, and whole where the testbench names none.
# The low-power copy fails the testbench's checks after a cut, so only the
# derivative's verdict is held to PASS.
AH512_CHECKS_DIR = $(AH512_DIR)/checks
AH512_TRACE = $(PYTHON) scripts/trace_compare.py $(LP_SOURCE) --candidate $(AH512_SOURCE) --bench $(AH512_SOURCE) \
    --cut-at-cache-outcome --simulator '$(RTL_SIMULATOR)'

.PHONY: check-trace-ah512 check-trace-ah512-fault
check-trace-ah512: lp-source ah512-source
	@mkdir -p $(AH512_CHECKS_DIR)
	@set -o pipefail; $(AH512_TRACE) --work $(AH512_CHECKS_DIR)/trace_ah512 | tee $(AH512_CHECKS_DIR)/trace_ah512.out
	@awk '/^\+/ { runs++; cycles += $$(NF-1); if ($$(NF-1) == 0) empty++; if ($$4 == "edge") cut++; if ($$3 != "PASS") failed++ } \
	    END { printf "trace ah512: %d runs, %d clk cycles compared, %d cut at a lookup whose outcome differs, %d whole, " \
	                 "%d failed on the derivative\n", runs, cycles, cut, runs - cut, failed; \
	          exit (runs == 0 || empty > 0 || failed > 0) }' \
	    $(AH512_CHECKS_DIR)/trace_ah512.out || { echo "trace ah512: a run compared no cycle or failed on the derivative"; exit 1; }

# Each case plants a difference in the candidate that the named run must
# show in a cycle before its cut. Entries are case:run.
AH512_TRACE_CASES := trace_ah512_clear_by_bank:cache trace_ah512_lookup_after_fill:mixed

check-trace-ah512-fault: lp-source ah512-source
	@mkdir -p $(AH512_CHECKS_DIR)
	@for entry in $(AH512_TRACE_CASES); do \
	    IFS=: read -r name run <<< "$$entry"; \
	    out=$(AH512_CHECKS_DIR)/$$name.out; \
	    echo "trace ah512 fault: tests/cases/$$name.patch, which the $$run run must show before its cut"; \
	    $(AH512_TRACE) --patch tests/cases/$$name.patch --work $(AH512_CHECKS_DIR)/$$name > $$out; status=$$?; \
	    cat $$out; \
	    if [ $$status -eq 0 ]; then echo "trace ah512 fault: $$name passed, expected a failure"; exit 1; fi; \
	    grep -Eq "^\+test=$$run .*MISMATCH$$" $$out || { echo "trace ah512 fault: the $$run run did not differ"; exit 1; }; \
	    cycle=$$(sed -n "s/^trace_compare: +test=$$run: first mismatch at clk cycle \([0-9]*\)$$/\1/p" $$out); \
	    edge=$$(sed -n "s/^trace_compare: +test=$$run: .* accepted at clk edge \([0-9]*\), so .*/\1/p" $$out); \
	    if [ -z "$$cycle" ] || [ -z "$$edge" ]; then \
	        echo "trace ah512 fault: the $$run run names no mismatch cycle or no cut"; exit 1; \
	    fi; \
	    if [ $$cycle -ge $$edge ]; then \
	        echo "trace ah512 fault: the $$run run first differs in cycle $$cycle, not before its cut at clk edge $$edge"; exit 1; \
	    fi; \
	    echo "trace ah512 fault: $$name failed as expected, the $$run run differs in cycle $$cycle, before its cut at clk edge $$edge"; \
	done

# Macro enables of the 512-entry derivative while scan_en is high
# The testbench's mixed run is held in shift for a window, with its traffic
# still going, and no macro port may be enabled at a macro clock edge in it.
# The case is the mutant that survived the derivative's sign-off draw: the
# context wrapper's enable without its ~scan_en term.
MACRO_SHIFT = $(PYTHON) scripts/macro_shift.py $(AH512_SOURCE) --simulator '$(RTL_SIMULATOR)'
MACRO_SHIFT_CASE := tests/cases/macro_shift_enable_in_shift.patch

.PHONY: check-macro-shift-ah512 check-macro-shift-ah512-fault
check-macro-shift-ah512: ah512-source
	@mkdir -p $(AH512_CHECKS_DIR)
	@set -o pipefail; $(MACRO_SHIFT) --work $(AH512_CHECKS_DIR)/macro_shift | tee $(AH512_CHECKS_DIR)/macro_shift.out

check-macro-shift-ah512-fault: ah512-source
	@mkdir -p $(AH512_CHECKS_DIR)
	@echo "macro shift fault: $(MACRO_SHIFT_CASE), which must fail on the receive context"
	@out=$(AH512_CHECKS_DIR)/macro_shift_fault.out; \
	$(MACRO_SHIFT) --patch $(MACRO_SHIFT_CASE) --work $(AH512_CHECKS_DIR)/macro_shift_fault | tee $$out; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "macro shift fault: passed, expected a failure"; exit 1; fi; \
	grep -q "^macro_shift: .* [1-9][0-9]* macro port enables" $$out || { echo "macro shift fault: no enable was counted"; exit 1; }; \
	grep -q "MACRO_SHIFT enabled .*u_ctx_recv" $$out || { echo "macro shift fault: the receive context was not named"; exit 1; }; \
	echo "macro shift fault: failed as expected, the receive context is enabled in shift"

# Macro enables of the low-power revision against the traffic at the ports
# Every run of the revision's testbench counts the clk edges at which each
# macro port is enabled out of reset, and holds each count to the accesses
# that the run's traffic at the ports allows.
MACRO_ENABLES_DIR = $(LP_DIR)/checks
MACRO_ENABLES = $(PYTHON) scripts/macro_enables.py $(LP_SOURCE) --simulator '$(RTL_SIMULATOR)'

.PHONY: check-macro-enables-lp check-macro-enables-lp-fault
check-macro-enables-lp: lp-source
	@mkdir -p $(MACRO_ENABLES_DIR)
	@set -o pipefail; $(MACRO_ENABLES) --work $(MACRO_ENABLES_DIR)/macro_enables | tee $(MACRO_ENABLES_DIR)/macro_enables.out

# Each case plants one of the draw's surviving mutants in a copy. An "over"
# case must put its port over the bound, and no port but that one and its
# pair. The read_here mutant cannot change any enable, because write_held
# already enables the macro in every cycle in which the term differs, so its
# counts must equal those of the unmodified copy in every run. Entries are
# case:port:expected.
MACRO_ENABLES_CASES := macro_enables_tag_ce:u_ah_tag:over \
    macro_enables_pbuf1_even:u_pbuf1_even:over \
    macro_enables_pbuf_read_held:u_pbuf0_even:same

check-macro-enables-lp-fault: lp-source
	@mkdir -p $(MACRO_ENABLES_DIR)
	@echo "macro enables fault: unmodified copy"
	@$(MACRO_ENABLES) --work $(MACRO_ENABLES_DIR)/macro_enables_reference > $(MACRO_ENABLES_DIR)/macro_enables_reference.out || \
	    { cat $(MACRO_ENABLES_DIR)/macro_enables_reference.out; echo "macro enables fault: the unmodified copy failed"; exit 1; }
	@tail -n 1 $(MACRO_ENABLES_DIR)/macro_enables_reference.out
	@for entry in $(MACRO_ENABLES_CASES); do \
	    IFS=: read -r name port expected <<< "$$entry"; \
	    out=$(MACRO_ENABLES_DIR)/$$name.out; \
	    echo "macro enables fault: tests/cases/$$name.patch, expected $$expected at $$port"; \
	    $(MACRO_ENABLES) --patch tests/cases/$$name.patch --work $(MACRO_ENABLES_DIR)/$$name | tee $$out; \
	    status=$${PIPESTATUS[0]}; \
	    if [ $$expected = same ]; then \
	        if [ $$status -ne 0 ]; then echo "macro enables fault: $$name failed, expected the unmodified counts"; exit 1; fi; \
	        diff <(grep -E '^    (u_|[A-Z][a-z]?=)' $(MACRO_ENABLES_DIR)/macro_enables_reference.out) \
	            <(grep -E '^    (u_|[A-Z][a-z]?=)' $$out) > /dev/null || \
	            { echo "macro enables fault: $$name changes a count but stays within every bound"; exit 1; }; \
	        echo "macro enables fault: $$name NOT SEEN, every count of every run equals the unmodified copy's (listed)"; \
	        continue; \
	    fi; \
	    if [ $$status -eq 0 ]; then echo "macro enables fault: $$name passed, expected a failure"; exit 1; fi; \
	    grep -Eq "^    $$port +[0-9]+ +[0-9]+ +[0-9]+  OVER$$" $$out || \
	        { echo "macro enables fault: $$port is not over its bound"; exit 1; }; \
	    others=$$(grep -E '^    u_.* OVER$$' $$out | awk '{ print $$1 }' | sort -u | \
	        grep -Ev "^($$port|([a-z0-9_]+\+)?$$port(\+[a-z0-9_]+)?)$$" | tr '\n' ' '); \
	    if [ -n "$$others" ]; then echo "macro enables fault: $$name also puts $$others over the bound"; exit 1; fi; \
	    runs=$$(grep -Ec "^    $$port +[0-9]+ +[0-9]+ +[0-9]+  OVER$$" $$out); \
	    grep -q 'unknown enables out of reset\|the bench failed' $$out && \
	        { echo "macro enables fault: $$name failed for another reason too"; exit 1; }; \
	    echo "macro enables fault: $$name failed as expected, $$port over its bound in $$runs runs"; \
	done

.PHONY: checks checks-faults
checks: check-scan-shift check-xcheck check-xcheck-netlist check-slvt check-trace
checks-faults: check-scan-shift-faults check-xcheck-fault check-slvt-fault check-trace-fault check-trace-listed-fault check-trace-eco-fault
