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
# TRACE_REFERENCE names the commit of the freeze candidate. The fault case
# compares the current tree with a patched copy of itself.
TRACE_REFERENCE ?=

.PHONY: check-trace check-trace-base check-trace-fault
check-trace: check-trace-base check-trace-eco

check-trace-base:
	@test -n "$(TRACE_REFERENCE)" || { echo "trace_compare: set TRACE_REFERENCE to the frozen commit"; \
	    echo "trace_compare: FAIL"; exit 1; }
	$(PYTHON) scripts/trace_compare.py $(TRACE_REFERENCE) --work $(CHECKS_DIR)/trace_compare \
	    --simulator '$(RTL_SIMULATOR)'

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

.PHONY: checks checks-faults
checks: check-scan-shift check-xcheck check-xcheck-netlist check-slvt check-trace
checks-faults: check-scan-shift-faults check-xcheck-fault check-slvt-fault check-trace-fault check-trace-eco-fault
