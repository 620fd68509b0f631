# Rotorua-UDE build

SHELL := /bin/bash
.DEFAULT_GOAL := all
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/rotorua_ude.toml

# Speed grade that the constraints and the layout settings follow: 850 for
# the released revisions, 1000 for the 1 GHz grade, whose make sets it
SPEED_GRADE ?= 850
export SPEED_GRADE

# Layout settings of the low-power revision: 1 in its make, 0 for the others
LOW_POWER ?= 0
export LOW_POWER

# Outline of the layout settings: L for the released levels, rect in the
# compact derivative's make
OUTLINE ?= L
export OUTLINE

# Address-handle cache entries of the layout settings: 512 in the make of
# the derivative with the larger cache, 256 for the others
CACHE_ENTRIES ?= 256
export CACHE_ENTRIES

# First RTL freeze candidate, against which every later RTL is traced
TRACE_REFERENCE := 9c1ae694f62540b131596b230b3b201281468aa2

# Content signatures
# A stage depends on the signature of its inputs, which is rewritten only
# when their content changes, so a new date alone redoes nothing.
SIGNATURE_DIR := build/signatures
content = $(eval $(call content_rule,$(1),$(2)))$(SIGNATURE_DIR)/$(1).sig
define content_rule
$(SIGNATURE_DIR)/$(1).sig: $(2) FORCE
	@scripts/signature.sh $$@ $(2)
endef

.PHONY: FORCE
FORCE:

# Levels side by side
# make -j N signoff runs the levels' sign-offs side by side, each as one
# serial chain of steps: every make below the top level (or below
# PARALLEL_AT, which CI sets) runs its targets in turn, because a level's
# steps share folders.
ifneq ($(MAKELEVEL),0)
ifneq ($(MAKELEVEL),$(PARALLEL_AT))
.NOTPARALLEL:
endif
endif

include tools/tools.mk
include tools/layout.mk
include tools/checks.mk
-include tools/backend.mk
include tools/closure.mk
include formal/model.mk

.PHONY: all handoff lint bench place early check-floorplan check-floorplan-faults ci signoff clean

# Build the hand-off views
all: handoff

handoff: layout-final layout-gds layout-views layout-clocks

# Check the RTL against its portable forms
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	    --top-module $(TOP) $(RTL_FILES) macros/*.v

# Run the testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Place the design
place: layout-place layout-timing layout-gates

# Hold constraints and taps to the limits on the placed design
EARLY_OUT ?= build/signoff/early
early: $(LAYOUT_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/3_place.def --out $(EARLY_OUT)

# Hold the placed design to the floorplan and scan targets
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/3_place.def
# FLOORPLAN_FLAGS may list a level's cause for a utilization below the band,
# and FACING_LISTED the macros whose logic may lie a bounded distance on the
# side away from their pins
FLOORPLAN_FLAGS ?=
FACING_LISTED ?=
check-floorplan: $(LAYOUT_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --global-def $(LAYOUT_DIR)/3_1_global.def --placed-def $(FLOORPLAN_DEF) \
	    $(FLOORPLAN_FLAGS) $(if $(FACING_LISTED),--pins-facing-listed $(FACING_LISTED))

FLOORPLAN_CASES ?=
check-floorplan-faults:
	$(PYTHON) scripts/test_check_floorplan.py --global-def $(LAYOUT_DIR)/3_1_global.def \
	    --placed-def $(LAYOUT_DIR)/3_place.def --work $(LAYOUT_DIR)/check_cases $(if $(FLOORPLAN_CASES),--cases $(FLOORPLAN_CASES)) \
	    $(if $(FACING_LISTED),--pins-facing-listed $(FACING_LISTED))

# The fault case lists the level's macros with a bound of 0.1 um, which the
# layout exceeds
check-floorplan-listed-fault: $(LAYOUT_DIR)/3_place.odb
	@test -n "$(FACING_LISTED)" || { echo "floorplan listed fault: no listed macros for this level"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@sed -E 's/^([^# ]+) [0-9.]+ /\1 0.1 /' $(FACING_LISTED) > $(CHECKS_DIR)/facing_listed_fault.txt
	@$(PYTHON) scripts/check_floorplan.py --global-def $(LAYOUT_DIR)/3_1_global.def --placed-def $(FLOORPLAN_DEF) \
	    --pins-facing-listed $(CHECKS_DIR)/facing_listed_fault.txt > $(CHECKS_DIR)/facing_listed_fault.out; status=$$?; \
	grep -E "pins_facing|floorplan check" $(CHECKS_DIR)/facing_listed_fault.out; \
	if [ $$status -eq 0 ]; then echo "floorplan listed fault: passed, expected a failure"; exit 1; fi; \
	grep -q "^FAIL macros.pins_facing_logic: .*listed up to 0.1 um" $(CHECKS_DIR)/facing_listed_fault.out || \
	    { echo "floorplan listed fault: the listed macro was not reported over its bound"; exit 1; }; \
	echo "floorplan listed fault: failed as expected, the listed macro lies beyond a 0.1 um bound"

# Hold the final layout to the spare cells that placement listed
# The case leaves a spare flop's clock open, which the check must report.
.PHONY: check-spares check-spares-fault
SPARES_DEF ?= $(LAYOUT_DIR)/6_final.def
check-spares: $(SPARES_DEF)
	$(PYTHON) scripts/check_spares.py $(SPARES_DEF) --spares $(LAYOUT_DIR)/spare_cells.tsv

check-spares-fault:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/check_spares.py tests/cases/spares_open_clock_def.txt --spares tests/cases/spares_open_clock.tsv \
	    > $(CHECKS_DIR)/spares_fault.out; status=$$?; cat $(CHECKS_DIR)/spares_fault.out; \
	if [ $$status -eq 0 ]; then echo "spares fault: passed, expected a failure"; exit 1; fi; \
	grep -q "fault: spare_0_17 has 1 connected inputs" $(CHECKS_DIR)/spares_fault.out || \
	    { echo "spares fault: the open clock was not reported"; exit 1; }; \
	echo "spares fault: failed as expected, the spare flop's clock is open"

.PHONY: check-abstract check-abstract-fault picture

# Hold the LEF abstract to the L outline
check-abstract: $(LAYOUT_DIR)/views/rotorua_ude_lef.rpt

# The case obstructs the notch on M4 and leaves the west column open on M6,
# so the check must report both.
ABSTRACT_CASE := tests/cases/abstract_notch_obstructed.lef
check-abstract-fault:
	@mkdir -p $(CHECKS_DIR)
	@echo "abstract fault: $(ABSTRACT_CASE), which must fail"
	@$(PYTHON) scripts/check_abstract.py $(ABSTRACT_CASE) --def tests/cases/abstract_outline_def.txt \
	    --layers $(ABSTRACT_LAYERS) > $(CHECKS_DIR)/abstract_fault.out; status=$$?; \
	cat $(CHECKS_DIR)/abstract_fault.out; \
	if [ $$status -eq 0 ]; then echo "abstract fault: passed, expected a failure"; exit 1; fi; \
	grep -q "^notch: M4 obstructs .*FAIL$$" $(CHECKS_DIR)/abstract_fault.out || { echo "abstract fault: the notch on M4 was not reported"; exit 1; }; \
	grep -q "^cover: M6 leaves .*FAIL$$" $(CHECKS_DIR)/abstract_fault.out || { echo "abstract fault: the open column on M6 was not reported"; exit 1; }; \
	echo "abstract fault: failed as expected, the notch obstructed on M4 and the west column open on M6"

# The rectangle's case leaves M5 open over an east strip and obstructs M8,
# and the L's case read as a rectangle must fail on its outline.
.PHONY: check-abstract-rect-fault
ABSTRACT_RECT_CASE := tests/cases/abstract_rect_open.lef
check-abstract-rect-fault:
	@mkdir -p $(CHECKS_DIR)
	@echo "abstract fault: $(ABSTRACT_RECT_CASE), which must fail"
	@$(PYTHON) scripts/check_abstract.py $(ABSTRACT_RECT_CASE) --def tests/cases/abstract_rect_def.txt --outline rect \
	    --layers $(ABSTRACT_LAYERS) > $(CHECKS_DIR)/abstract_rect_fault.out; status=$$?; \
	cat $(CHECKS_DIR)/abstract_rect_fault.out; \
	if [ $$status -eq 0 ]; then echo "abstract fault: passed, expected a failure"; exit 1; fi; \
	grep -q "^cover: M5 leaves .*FAIL$$" $(CHECKS_DIR)/abstract_rect_fault.out || { echo "abstract fault: the open strip on M5 was not reported"; exit 1; }; \
	grep -q "^free: M8 obstructed above M7, FAIL$$" $(CHECKS_DIR)/abstract_rect_fault.out || { echo "abstract fault: the obstruction on M8 was not reported"; exit 1; }; \
	$(PYTHON) scripts/check_abstract.py $(ABSTRACT_CASE) --def tests/cases/abstract_outline_def.txt --outline rect \
	    --layers $(ABSTRACT_LAYERS) > $(CHECKS_DIR)/abstract_rect_shape.out; \
	grep -q "^outline: 6 corners, not a plain rectangle, FAIL$$" $(CHECKS_DIR)/abstract_rect_shape.out || { echo "abstract fault: the L was taken for a rectangle"; exit 1; }; \
	echo "abstract fault: failed as expected, M5 open, M8 obstructed and the L refused as a rectangle"

# Measure the payload buffer's free point on the alternating run
# The probe is bound into the block. It fails when a buffer is freed later
# than the header beat of the packet two places after it can take it. The
# fault run allows one spare edge instead of three, which the 4 KB packets
# miss. Neither run is part of CI.
.PHONY: check-buffer-free check-buffer-free-fault
BUFFER_FREE_DIR := $(CHECKS_DIR)/buffer_free
BUFFER_FREE_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
buffer_free_run = $(subst {files},$(BUFFER_FREE_DIR)/files.f,$(subst {top},rotorua_ude_tb,$(subst {plusargs},+test=alternating $(1),$(RTL_SIMULATOR))))

check-buffer-free:
	@mkdir -p $(BUFFER_FREE_DIR)
	@printf '%s\n' $(wildcard macros/*.v) $(RTL_FILES) $(BUFFER_FREE_BENCH) tests/buffer_free_probe.sv > $(BUFFER_FREE_DIR)/files.f
	@echo "buffer free: alternating run with the probe, log in $(BUFFER_FREE_DIR)/sim.log"
	@$(call buffer_free_run,) > $(BUFFER_FREE_DIR)/sim.log 2>&1; \
	grep -E "^(FIGURE alt_|BENCH |buffer_free: )" $(BUFFER_FREE_DIR)/sim.log; \
	grep -q "^BENCH PASS" $(BUFFER_FREE_DIR)/sim.log && grep -q "^buffer_free: PASS" $(BUFFER_FREE_DIR)/sim.log

check-buffer-free-fault:
	@mkdir -p $(BUFFER_FREE_DIR)
	@printf '%s\n' $(wildcard macros/*.v) $(RTL_FILES) $(BUFFER_FREE_BENCH) tests/buffer_free_probe.sv > $(BUFFER_FREE_DIR)/files.f
	@echo "buffer free fault: one spare edge where three are available, which must fail"
	@$(call buffer_free_run,+buffer_free_spare=1) > $(BUFFER_FREE_DIR)/fault.log 2>&1; \
	grep "^buffer_free: " $(BUFFER_FREE_DIR)/fault.log | tail -4; \
	grep -q "^BENCH PASS" $(BUFFER_FREE_DIR)/fault.log || { echo "buffer free fault: the bench did not pass"; exit 1; }; \
	grep -q "^buffer_free: FAIL, packet .* next packet has 10 beats" $(BUFFER_FREE_DIR)/fault.log || \
	    { echo "buffer free fault: passed, expected a failure"; exit 1; }; \
	echo "buffer free fault: failed as expected, 4 KB packets are freed 12 edges after their last beat"

# Draw the routed block without its routing
FLOORPLAN_IMAGE = $(LAYOUT_DIR)/layout_floorplan.png
$(FLOORPLAN_IMAGE): $(LAYOUT_DIR)/6_final.def scripts/floorplan_image.py
	$(PYTHON) scripts/floorplan_image.py --def $(LAYOUT_DIR)/6_final.def $(addprefix --lef ,$(GDS_LEFS)) \
	    $(PICTURE_MARK) --out $@

PICTURE_OUT ?= runs/floorplan.png
PICTURE_MARK ?=
picture: $(FLOORPLAN_IMAGE)
	cp $(FLOORPLAN_IMAGE) $(PICTURE_OUT)

# Draw the placed block with the gcells that global route finds congested
# at placement (make layout-stage-report REPORT_STAGE=3_place writes them)
PLACED_PICTURE_OUT ?= $(LAYOUT_DIR)/placed_congestion.png
.PHONY: picture-placed
picture-placed: $(LAYOUT_DIR)/3_place.def
	$(PYTHON) scripts/floorplan_image.py --def $(LAYOUT_DIR)/3_place.def $(addprefix --lef ,$(GDS_LEFS)) \
	    --hot $(LAYOUT_DIR)/3_place_congestion_map.rpt --out $(PLACED_PICTURE_OUT)

# Run what continuous integration runs. Each step prints the seconds since
# the epoch as it begins and ends, to time the parts from CI's log.
CI_STAMP = date "+ci: %s %T $@ $(1)"
ci:
	@$(call CI_STAMP,begins)
	$(MAKE) eco-source grade-source mtu-source lp-source rect-source ah512-source
	@$(GRADE_MAKE) $(GRADE_DESIGN)
	@$(LP_MAKE) $(LP_DESIGN)
	@$(RECT_MAKE) $(RECT_DESIGN)
	@$(AH512_MAKE) $(AH512_DESIGN)
	@$(call CI_STAMP,copies made)
	$(MAKE) ci-mutants
	@$(call CI_STAMP,mutants checked)
	$(MAKE) -j5 --output-sync=line PARALLEL_AT=1 ci-base ci-grade ci-lp ci-rect ci-ah512
	@$(call CI_STAMP,ends)

# The base's mutants run alone, before the five parts. Sign-off writes each
# run's time-limit script and starts it while its other threads start
# processes; on a machine loaded with the four parts, one such process once
# still held the script open when it was started, and the check ended with
# "Text file busy" (README, Closed and open).
.PHONY: ci-mutants
ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,mutants --out build/signoff/ci_mutants

# Each part builds in folders of its own, so CI runs the five side by side
# once the copies of the sources are made. Four at a time, the last part
# waited 174 s for a slot and ended last, while memory never fell below
# 36 GB free (README, continuous integration). A level's own make makes its copy
# again the first time it runs, so each one runs once here, ahead of the
# parts that read the copies.
.PHONY: ci-base ci-grade ci-lp ci-rect ci-ah512
ci-base:
	@$(call CI_STAMP,begins)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff/ci
	$(MAKE) place
	$(MAKE) layout-gates-case
	$(MAKE) equivalence-placed
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-faults
	$(MAKE) check-abstract-fault
	$(MAKE) eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci_eco
	@$(call CI_STAMP,ends)

ci-grade:
	@$(call CI_STAMP,begins)
	$(MAKE) grade-source
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci_g1000
	$(MAKE) grade-place
	$(MAKE) grade-early
	$(MAKE) grade-check-floorplan
	$(MAKE) grade-check-spares SPARES_DEF=$(GRADE_DIR)/flow/3_place.def
	$(MAKE) check-spares-fault
	$(MAKE) mtu-source
	signoff run $(MTU_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci_g1000_mtu
	$(MAKE) check-trace-mtu check-trace-mtu-fault
	$(MAKE) check-base-digest-fault
	@$(call CI_STAMP,ends)

ci-lp:
	@$(call CI_STAMP,begins)
	$(MAKE) lp-source
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci_lp
	$(MAKE) check-trace-lp check-trace-lp-crossing check-trace-lp-fault check-trace-lp-crossing-fault
	$(MAKE) check-macro-enables-lp check-macro-enables-lp-fault
	$(MAKE) check-macro-pins-read-held check-macro-pins-read-held-fault
	$(MAKE) lp-place
	$(MAKE) lp-early
	$(MAKE) lp-check-floorplan
	$(MAKE) lp-check-spares SPARES_DEF=$(LP_DIR)/flow/3_place.def
	@$(call CI_STAMP,ends)

# The derivative's bench is the low-power revision's byte for byte, so CI
# runs it once, in ci-lp, and leaves the derivative's to make signoff. The
# power script's input fault cases need no layout and run here too.
ci-rect:
	@$(call CI_STAMP,begins)
	$(MAKE) check-rect-source check-rect-source-fault
	$(MAKE) power-corners-fault
	signoff run $(RECT_SIGNOFF_CONFIG) --only lock,design --out build/signoff/ci_rect
	$(MAKE) rect-place
	$(MAKE) rect-early
	$(MAKE) rect-check-floorplan
	$(MAKE) rect-check-floorplan-faults
	$(MAKE) check-abstract-rect-fault
	$(MAKE) rect-check-spares SPARES_DEF=$(RECT_DIR)/flow/3_place.def
	@$(call CI_STAMP,ends)

# The 512-entry derivative: its testbench, the trace against the low-power
# copy and its fault cases, and the layout up to placement
ci-ah512:
	@$(call CI_STAMP,begins)
	$(MAKE) lp-source ah512-source
	signoff run $(AH512_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci_ah512
	$(MAKE) check-trace-ah512 check-trace-ah512-fault
	$(MAKE) check-macro-shift-ah512 check-macro-shift-ah512-fault
	$(MAKE) ah512-place
	$(MAKE) ah512-early
	$(MAKE) ah512-check-floorplan
	$(MAKE) ah512-check-floorplan-faults ah512-check-floorplan-listed-fault
	$(MAKE) ah512-check-spares SPARES_DEF=$(AH512_DIR)/flow/3_place.def
	@$(call CI_STAMP,ends)

# Run the whole sign-off and the project's own checks on both revisions
# The base revision is signed off first, and the ECO revision is then built
# on its routed database. SIGNOFF_FLAGS=--release runs the release bars.
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_CONFIG := signoff/rotorua_ude_eco.toml
FINAL_CHECK_INPUTS = SCAN_NETLIST=$(LAYOUT_DIR)/6_final.v XCHECK_NETLIST=$(LAYOUT_DIR)/6_final.v \
    SLVT_LAYOUT=$(LAYOUT_DIR)/6_final.def FLOORPLAN_DEF=$(LAYOUT_DIR)/6_final.def
ECO_CHECK_INPUTS = SCAN_NETLIST=build/eco/flow/6_final.v XCHECK_NETLIST=build/eco/flow/6_final.v \
    SLVT_LAYOUT=build/eco/flow/6_final.def FLOORPLAN_DEF=build/eco/flow/6_final.def

.PHONY: signoff signoff-base signoff-eco signoff-grade signoff-lp signoff-rect
# In make -j 2 signoff the long chain (base, grade, length check) goes first
# and the compact derivative takes the second slot from the start. Three
# sign-off runs side by side took more than the machine's 47 GB.
signoff: signoff-base signoff-grade signoff-mtu signoff-rect signoff-eco signoff-lp signoff-ah512

signoff-base: handoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) checks checks-faults check-floorplan $(FINAL_CHECK_INPUTS)

signoff-eco: signoff-base handoff-eco
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) equivalence-eco
	$(MAKE) check-scan-shift check-xcheck-netlist check-slvt check-floorplan $(ECO_CHECK_INPUTS)

# ECO revision sources
# The patches in eco/ apply to a copy, so the base revision's tracked files
# stay as they were signed off. ECO_DESIGN names the copy's files.
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_DIR)/design.json

$(ECO_DESIGN): $(call content,eco_source,$(ECO_PATCHES) design.json $(wildcard rtl/*.v tb/*.sv macros/*.v) scripts/eco_design.py)
	@echo "eco: applying $(words $(ECO_PATCHES)) patches to a copy in $(ECO_SOURCE)"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb macros design.json $(ECO_SOURCE)/
	@for p in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_SOURCE) < $$p || { echo "eco: $$p does not apply"; exit 1; }; done
	@$(PYTHON) scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) $@

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

include tools/eco.mk

# 1 GHz speed grade
# The grade implements the ECO revision's function, synthesized and laid out
# afresh at 1.000 ns. Its copy of the sources takes the patches in eco/ and
# then those in grade/, which only the grade needs. It is built by this
# Makefile in a make of its own, with its own folders and signatures, so that
# the base and ECO builds are not touched: make grade-TARGET runs TARGET there.
GRADE_DIR := build/g1000
GRADE_SOURCE := $(GRADE_DIR)/source
GRADE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grade/*.patch))
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_SIGNOFF_CONFIG := signoff/rotorua_ude_1000.toml

$(GRADE_DESIGN): $(call content,grade_source,$(GRADE_PATCHES) design.json $(wildcard rtl/*.v tb/*.sv macros/*.v) scripts/eco_design.py)
	@echo "grade: applying $(words $(GRADE_PATCHES)) patches to a copy in $(GRADE_SOURCE)"
	@rm -rf $(GRADE_SOURCE) && mkdir -p $(GRADE_SOURCE)
	@cp -r rtl tb macros design.json $(GRADE_SOURCE)/
	@for p in $(GRADE_PATCHES); do patch -p1 -s -N -d $(GRADE_SOURCE) < $$p || { echo "grade: $$p does not apply"; exit 1; }; done
	@$(PYTHON) scripts/eco_design.py $(GRADE_SOURCE)/design.json $(GRADE_SOURCE) $@ --period clk=1.0

GRADE_MAKE = $(MAKE) --no-print-directory SPEED_GRADE=1000 SIGNATURE_DIR=$(GRADE_DIR)/signatures \
    SYNTH_DESIGN=$(GRADE_DESIGN) SYNTH_DIR=$(GRADE_DIR)/synth LAYOUT_DIR=$(GRADE_DIR)/flow \
    LAYOUT_NETLIST=$(GRADE_DIR)/synth/$(TOP).v PLACED_NETLIST=$(GRADE_DIR)/flow/3_place.v \
    EQ_SYNTH_DIR=$(BUILD_REAL)/g1000/synth/eq EQ_PLACED_DIR=$(BUILD_REAL)/g1000/flow/eq \
    EQ_FINAL_DIR=$(BUILD_REAL)/g1000/flow/eq_final \
    CHECKS_DIR=$(GRADE_DIR)/checks SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) EARLY_OUT=build/signoff/early_g1000 \
    CLOSURE_SIGNOFF=build/signoff/rotorua_ude_1000 PICTURE_OUT=runs/floorplan_g1000.png \
    PICTURE_MARK='--mark spare_*'

.PHONY: grade-source
grade-source: $(GRADE_DESIGN)

grade-%: $(GRADE_DESIGN) FORCE
	@$(GRADE_MAKE) $*

# Sign-off of the grade and the project's checks on its final layout
# The grade's [frozen] table compares its pins and outline with the routed
# base layout, so the base is built first. Its RTL is the ECO revision's, so
# the trace checks of the base and ECO revisions cover it.
GRADE_CHECK_INPUTS = SCAN_NETLIST=$(GRADE_DIR)/flow/6_final.v SCAN_CHAINS=$(GRADE_DIR)/flow/scan_chains.tsv \
    XCHECK_NETLIST=$(GRADE_DIR)/flow/6_final.v SLVT_LAYOUT=$(GRADE_DIR)/flow/6_final.def \
    FLOORPLAN_DEF=$(GRADE_DIR)/flow/6_final.def

signoff-grade: signoff-base
	$(MAKE) grade-handoff
	signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) grade-equivalence-final
	$(MAKE) grade-check-scan-shift grade-check-xcheck-netlist grade-check-slvt grade-check-floorplan \
	    grade-check-spares grade-check-spares-fault $(GRADE_CHECK_INPUTS)

# Length-check revision of the 1 GHz grade
# A metal-only ECO of the grade's routed database that rewires its spare
# cells. Its copy of the sources takes the grade's patches and then those in
# mtu/, and make mtu-TARGET runs TARGET in a make of its own with the grade's
# settings and the revision's folders.
MTU_DIR := build/g1000_mtu
MTU_SOURCE := $(MTU_DIR)/source
MTU_PATCHES := $(GRADE_PATCHES) $(sort $(wildcard mtu/*.patch))
MTU_DESIGN := $(MTU_DIR)/design.json
MTU_SIGNOFF_CONFIG := signoff/rotorua_ude_1000_mtu.toml

$(MTU_DESIGN): $(call content,mtu_source,$(MTU_PATCHES) design.json $(wildcard rtl/*.v tb/*.sv macros/*.v) scripts/eco_design.py)
	@echo "mtu: applying $(words $(MTU_PATCHES)) patches to a copy in $(MTU_SOURCE)"
	@rm -rf $(MTU_SOURCE) && mkdir -p $(MTU_SOURCE)
	@cp -r rtl tb macros design.json $(MTU_SOURCE)/
	@for p in $(MTU_PATCHES); do patch -p1 -s -N -d $(MTU_SOURCE) < $$p || { echo "mtu: $$p does not apply"; exit 1; }; done
	@$(PYTHON) scripts/eco_design.py $(MTU_SOURCE)/design.json $(MTU_SOURCE) $@ --period clk=1.0

.PHONY: mtu-source
mtu-source: $(MTU_DESIGN)

# Base layers of the released grade
# The revision's metal must fit the released grade's base layers, and a
# rebuilt grade is held to a digest of the release 1.1 layout (every
# instance's name, master, orientation, place and status) before the ECO
# stage runs. scripts/base_digest.py wrote the digest from that layout.
BASE_DIGEST := mtu/g1000_base_layers.digest
BASE_DIGEST_LAYOUT ?= $(GRADE_DIR)/flow/6_final.def

.PHONY: check-base-digest check-base-digest-fault check-base-digest-fault-layout
check-base-digest:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/base_digest.py compare $(BASE_DIGEST) $(BASE_DIGEST_LAYOUT) \
	    --listing $(CHECKS_DIR)/base_digest_differences.txt

# The fault cases move, remove or change cells of a short excerpt with its
# own digest, which needs no layout, and move one spare cell of the rebuilt
# grade by one site against a digest taken from it
check-base-digest-fault:
	$(PYTHON) scripts/test_base_digest.py --excerpt tests/cases/base_digest_def.txt \
	    --digest tests/cases/base_digest.digest --work $(CHECKS_DIR)/base_digest_cases

check-base-digest-fault-layout:
	$(PYTHON) scripts/test_base_digest.py --layout $(BASE_DIGEST_LAYOUT) --instance spare_0_5 \
	    --work $(CHECKS_DIR)/base_digest_layout

include tools/mtu.mk

# Sign-off of the length-check revision and the project's checks on it
# The revision is an ECO of the grade's routed layout, so the grade is built
# and signed off first.
MTU_CHECK_INPUTS = SCAN_NETLIST=$(MTU_DIR)/flow/6_final.v SCAN_CHAINS=$(GRADE_DIR)/flow/scan_chains.tsv \
    XCHECK_NETLIST=$(MTU_DIR)/flow/6_final.v SLVT_LAYOUT=$(MTU_DIR)/flow/6_final.def \
    FLOORPLAN_DEF=$(MTU_DIR)/flow/6_final.def

.PHONY: signoff-mtu mtu-check-spares
signoff-mtu: signoff-grade
	$(MAKE) check-base-digest check-base-digest-fault-layout
	$(MAKE) mtu-synth mtu-handoff
	signoff run $(MTU_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) mtu-equivalence-final
	$(MAKE) check-trace-mtu
	$(MAKE) mtu-check-scan-shift mtu-check-xcheck-netlist mtu-check-slvt grade-check-floorplan \
	    mtu-check-spares check-spares-fault $(MTU_CHECK_INPUTS)

# The spares that the ECO used drive their nets, and the rest stay tied
mtu-check-spares: $(MTU_DIR)/flow/6_final.def
	$(PYTHON) scripts/check_spares.py $(MTU_DIR)/flow/6_final.def --spares $(GRADE_DIR)/flow/spare_cells.tsv \
	    --used $(MTU_DIR)/flow/spares_used.tsv

# Low-power revision at 850 MHz
# The revision implements the ECO revision's function with clock gates on
# every macro clock pin and on banks of registers, synthesized and laid out
# afresh in the released outline. Its copy of the sources takes the patches
# in eco/ and then those in lp/, and make lp-TARGET runs TARGET in a make of
# its own with the 850 MHz settings, the revision's layout settings and its
# own folders.
LP_DIR := build/lp
LP_SOURCE := $(LP_DIR)/source
LP_PATCHES := $(ECO_PATCHES) $(sort $(wildcard lp/*.patch))
LP_DESIGN := $(LP_DIR)/design.json
LP_SIGNOFF_CONFIG := signoff/rotorua_ude_lp.toml

$(LP_DESIGN): $(call content,lp_source,$(LP_PATCHES) design.json $(wildcard rtl/*.v tb/*.sv macros/*.v) scripts/eco_design.py)
	@echo "lp: applying $(words $(LP_PATCHES)) patches to a copy in $(LP_SOURCE)"
	@rm -rf $(LP_SOURCE) && mkdir -p $(LP_SOURCE)
	@cp -r rtl tb macros design.json $(LP_SOURCE)/
	@for p in $(LP_PATCHES); do patch -p1 -s -N -d $(LP_SOURCE) < $$p || { echo "lp: $$p does not apply"; exit 1; }; done
	@$(PYTHON) scripts/eco_design.py $(LP_SOURCE)/design.json $(LP_SOURCE) $@

LP_MAKE = $(MAKE) --no-print-directory SPEED_GRADE=850 LOW_POWER=1 SIGNATURE_DIR=$(LP_DIR)/signatures \
    SYNTH_DESIGN=$(LP_DESIGN) SYNTH_DIR=$(LP_DIR)/synth LAYOUT_DIR=$(LP_DIR)/flow \
    LAYOUT_NETLIST=$(LP_DIR)/synth/$(TOP).v PLACED_NETLIST=$(LP_DIR)/flow/3_place.v \
    EQ_SYNTH_DIR=$(BUILD_REAL)/lp/synth/eq EQ_PLACED_DIR=$(BUILD_REAL)/lp/flow/eq \
    EQ_FINAL_DIR=$(BUILD_REAL)/lp/flow/eq_final \
    CHECKS_DIR=$(LP_DIR)/checks SIGNOFF_CONFIG=$(LP_SIGNOFF_CONFIG) EARLY_OUT=build/signoff/early_lp \
    CLOSURE_SIGNOFF=build/signoff/rotorua_ude_lp PICTURE_OUT=runs/floorplan_lp.png \
    PICTURE_MARK='--mark *_gate.u_icg --mark-label "clock gates"' FLOORPLAN_FLAGS=--low-utilization-listed=lp/low_utilization.txt

.PHONY: lp-source
lp-source: $(LP_DESIGN)

lp-%: $(LP_DESIGN) FORCE
	@$(LP_MAKE) $*

# Sign-off of the low-power revision and the project's checks on it
# The revision's [frozen] table compares its pins and outline with the
# routed base layout, so the base is built first.
LP_CHECK_INPUTS = SCAN_NETLIST=$(LP_DIR)/flow/6_final.v SCAN_CHAINS=$(LP_DIR)/flow/scan_chains.tsv \
    XCHECK_NETLIST=$(LP_DIR)/flow/6_final.v SLVT_LAYOUT=$(LP_DIR)/flow/6_final.def \
    FLOORPLAN_DEF=$(LP_DIR)/flow/6_final.def

.PHONY: signoff-lp
signoff-lp: signoff-base
	$(MAKE) lp-handoff lp-layout-clock-pins
	signoff run $(LP_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) lp-equivalence-final
	$(MAKE) check-trace-lp check-trace-lp-crossing
	$(MAKE) check-macro-enables-lp check-macro-enables-lp-fault
	$(MAKE) lp-check-scan-shift lp-check-xcheck-netlist lp-check-slvt lp-check-floorplan \
	    lp-check-spares lp-check-spares-fault $(LP_CHECK_INPUTS)

# Payload macro pins under the read_here mutant
# check-macro-enables-lp-fault shows that the mutant changes no enable count
# in any bench run. This proof goes further, with Yosys. It cuts the payload
# buffers at their flip-flops and at the macro wrappers and the clock gate,
# and shows that the mutant leaves every output, every pin of those instances
# and every next state equal in any state that both versions share.
# The planted case enables a macro when no read is wanted, so it must fail on
# a ce pin.
MACRO_PINS_DIR = $(LP_DIR)/checks
MACRO_PINS = $(PYTHON) scripts/prove_macro_pins.py $(LP_SOURCE) --module ude_payload_buf
MACRO_PINS_CASE := tests/cases/macro_pins_read_without_valid.patch

.PHONY: check-macro-pins-read-held check-macro-pins-read-held-fault
check-macro-pins-read-held: lp-source
	@mkdir -p $(MACRO_PINS_DIR)
	@set -o pipefail; $(MACRO_PINS) --patch tests/cases/macro_enables_pbuf_read_held.patch \
	    --work $(MACRO_PINS_DIR)/macro_pins_read_held | tee $(MACRO_PINS_DIR)/macro_pins_read_held.out

check-macro-pins-read-held-fault: lp-source
	@mkdir -p $(MACRO_PINS_DIR)
	@echo "macro pins fault: $(MACRO_PINS_CASE), which must fail on a payload macro's ce pin"
	@out=$(MACRO_PINS_DIR)/macro_pins_fault.out; \
	$(MACRO_PINS) --patch $(MACRO_PINS_CASE) --work $(MACRO_PINS_DIR)/macro_pins_fault | tee $$out; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "macro pins fault: passed, expected a failure"; exit 1; fi; \
	grep -q "^macro_pins: FAIL, .* changes " $$out || { echo "macro pins fault: the proof reached no verdict"; exit 1; }; \
	pins=$$(grep -E "^    differs: " $$out | awk '{ print $$2 }' | sort -u | tr '\n' ' '); \
	if [ -z "$$pins" ]; then echo "macro pins fault: no differing point was named"; exit 1; fi; \
	others=$$(for pin in $$pins; do echo $$pin; done | grep -Ev '^u_pbuf[01]_(even|odd)\.ce$$' | tr '\n' ' '); \
	if [ -n "$$others" ]; then echo "macro pins fault: $$others differ too, expected ce pins alone"; exit 1; fi; \
	echo "macro pins fault: failed as expected, the planted case changes $${pins% }"

# Compact derivative in a rectangular outline
# The derivative implements the low-power revision's RTL byte for byte in a
# rectangle of its own. Its copy of the sources takes the low-power
# revision's patches, and check-rect-source holds the copy to the low-power
# revision's. make rect-TARGET runs TARGET in a make of its own with the
# low-power settings, the rectangle's settings and its own folders.
RECT_DIR := build/rect
RECT_SOURCE := $(RECT_DIR)/source
RECT_DESIGN := $(RECT_DIR)/design.json
RECT_SIGNOFF_CONFIG := signoff/rotorua_ude_rect.toml

$(RECT_DESIGN): $(call content,rect_source,$(LP_PATCHES) design.json $(wildcard rtl/*.v tb/*.sv macros/*.v) scripts/eco_design.py)
	@echo "rect: applying $(words $(LP_PATCHES)) patches to a copy in $(RECT_SOURCE)"
	@rm -rf $(RECT_SOURCE) && mkdir -p $(RECT_SOURCE)
	@cp -r rtl tb macros design.json $(RECT_SOURCE)/
	@for p in $(LP_PATCHES); do patch -p1 -s -N -d $(RECT_SOURCE) < $$p || { echo "rect: $$p does not apply"; exit 1; }; done
	@$(PYTHON) scripts/eco_design.py $(RECT_SOURCE)/design.json $(RECT_SOURCE) $@

RECT_MAKE = $(MAKE) --no-print-directory SPEED_GRADE=850 LOW_POWER=1 OUTLINE=rect SIGNATURE_DIR=$(RECT_DIR)/signatures \
    SYNTH_DESIGN=$(RECT_DESIGN) SYNTH_DIR=$(RECT_DIR)/synth LAYOUT_DIR=$(RECT_DIR)/flow \
    LAYOUT_NETLIST=$(RECT_DIR)/synth/$(TOP).v PLACED_NETLIST=$(RECT_DIR)/flow/3_place.v \
    EQ_SYNTH_DIR=$(BUILD_REAL)/rect/synth/eq EQ_PLACED_DIR=$(BUILD_REAL)/rect/flow/eq \
    EQ_FINAL_DIR=$(BUILD_REAL)/rect/flow/eq_final \
    CHECKS_DIR=$(RECT_DIR)/checks SIGNOFF_CONFIG=$(RECT_SIGNOFF_CONFIG) EARLY_OUT=build/signoff/early_rect \
    CLOSURE_SIGNOFF=build/signoff/rotorua_ude_rect PICTURE_OUT=runs/floorplan_rect.png \
    PLACED_PICTURE_OUT=runs/rect_floorplan_gp.png \
    PICTURE_MARK='--mark *_gate.u_icg --mark-label "clock gates"'

.PHONY: rect-source check-rect-source check-rect-source-fault
rect-source: $(RECT_DESIGN)

rect-%: $(RECT_DESIGN) FORCE
	@$(RECT_MAKE) $*

# The derivative's copy of the sources equals the low-power revision's, file
# for file, and its design description differs only in the copy's folder.
# The fault case plants a one-character change in a copy of the copy.
check-rect-source: $(LP_DESIGN) $(RECT_DESIGN)
	$(PYTHON) scripts/source_copy.py $(LP_SOURCE) $(RECT_SOURCE) --designs $(LP_DESIGN) $(RECT_DESIGN)

check-rect-source-fault: $(RECT_DESIGN)
	@rm -rf $(RECT_DIR)/checks/source_fault && mkdir -p $(RECT_DIR)/checks/source_fault
	@cp -r $(RECT_SOURCE) $(RECT_DIR)/checks/source_fault/source
	@sed -i '0,/<=/s/<=/= /' $(RECT_DIR)/checks/source_fault/source/rtl/ude_claim.v
	@echo "rect source fault: ude_claim.v changed in a copy, which must fail"
	@$(PYTHON) scripts/source_copy.py $(LP_SOURCE) $(RECT_DIR)/checks/source_fault/source \
	    > $(RECT_DIR)/checks/source_fault/out.txt; status=$$?; cat $(RECT_DIR)/checks/source_fault/out.txt; \
	if [ $$status -eq 0 ]; then echo "rect source fault: passed, expected a failure"; exit 1; fi; \
	grep -q "^differs: rtl/ude_claim.v" $(RECT_DIR)/checks/source_fault/out.txt || \
	    { echo "rect source fault: the changed file was not named"; exit 1; }; \
	echo "rect source fault: failed as expected, rtl/ude_claim.v differs"

# Sign-off of the derivative and the project's checks on it
# Its outline and pins are its own, so it needs no released layout and runs
# beside the other levels. The low-power and derivative makes make their own
# copies of the sources once, first, so that both are settled before they
# are compared.
RECT_CHECK_INPUTS = SCAN_NETLIST=$(RECT_DIR)/flow/6_final.v SCAN_CHAINS=$(RECT_DIR)/flow/scan_chains.tsv \
    XCHECK_NETLIST=$(RECT_DIR)/flow/6_final.v SLVT_LAYOUT=$(RECT_DIR)/flow/6_final.def \
    FLOORPLAN_DEF=$(RECT_DIR)/flow/6_final.def

.PHONY: signoff-rect
signoff-rect: $(LP_DESIGN) $(RECT_DESIGN)
	@$(LP_MAKE) $(LP_DESIGN)
	@$(RECT_MAKE) $(RECT_DESIGN)
	$(MAKE) check-rect-source check-rect-source-fault
	$(MAKE) rect-handoff rect-layout-clock-pins
	signoff run $(RECT_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) rect-equivalence-final
	$(MAKE) rect-layout-stage-report REPORT_STAGE=6_final STAGE_SPEF=build/signoff/rotorua_ude_rect/parasitics/SS.spef
	$(MAKE) rect-check-scan-shift rect-check-xcheck-netlist rect-check-slvt rect-check-floorplan \
	    rect-check-spares rect-check-spares-fault $(RECT_CHECK_INPUTS)

# Derivative with a 512-entry address-handle cache
# The derivative implements the low-power revision's function with a cache
# of two banks, synthesized and laid out afresh in the released outline.
# Its copy of the sources takes the low-power revision's patches and then
# those in ah512/, and make ah512-TARGET runs TARGET in a make of its own
# with the low-power settings, the level's layout settings and its own
# folders.
AH512_DIR := build/ah512
AH512_SOURCE := $(AH512_DIR)/source
AH512_PATCHES := $(LP_PATCHES) $(sort $(wildcard ah512/*.patch))
AH512_DESIGN := $(AH512_DIR)/design.json
AH512_SIGNOFF_CONFIG := signoff/rotorua_ude_ah512.toml

$(AH512_DESIGN): $(call content,ah512_source,$(AH512_PATCHES) design.json $(wildcard rtl/*.v tb/*.sv macros/*.v) scripts/eco_design.py)
	@echo "ah512: applying $(words $(AH512_PATCHES)) patches to a copy in $(AH512_SOURCE)"
	@rm -rf $(AH512_SOURCE) && mkdir -p $(AH512_SOURCE)
	@cp -r rtl tb macros design.json $(AH512_SOURCE)/
	@for p in $(AH512_PATCHES); do patch -p1 -s -N -d $(AH512_SOURCE) < $$p || { echo "ah512: $$p does not apply"; exit 1; }; done
	@$(PYTHON) scripts/eco_design.py $(AH512_SOURCE)/design.json $(AH512_SOURCE) $@

AH512_MAKE = $(MAKE) --no-print-directory SPEED_GRADE=850 LOW_POWER=1 CACHE_ENTRIES=512 SIGNATURE_DIR=$(AH512_DIR)/signatures \
    SYNTH_DESIGN=$(AH512_DESIGN) SYNTH_DIR=$(AH512_DIR)/synth LAYOUT_DIR=$(AH512_DIR)/flow \
    LAYOUT_NETLIST=$(AH512_DIR)/synth/$(TOP).v PLACED_NETLIST=$(AH512_DIR)/flow/3_place.v \
    EQ_SYNTH_DIR=$(BUILD_REAL)/ah512/synth/eq EQ_PLACED_DIR=$(BUILD_REAL)/ah512/flow/eq \
    EQ_FINAL_DIR=$(BUILD_REAL)/ah512/flow/eq_final \
    CHECKS_DIR=$(AH512_DIR)/checks SIGNOFF_CONFIG=$(AH512_SIGNOFF_CONFIG) EARLY_OUT=build/signoff/early_ah512 \
    CLOSURE_SIGNOFF=build/signoff/rotorua_ude_ah512 PICTURE_OUT=runs/floorplan_ah512.png \
    PLACED_PICTURE_OUT=runs/ah512_floorplan_gp.png FLOORPLAN_CASES=tests/cases/floorplan_ah512_faults.json \
    FACING_LISTED=ah512/pins_facing_listed.txt \
    PICTURE_MARK='--mark *_gate.u_icg --mark-label "clock gates"'

.PHONY: ah512-source
ah512-source: $(AH512_DESIGN)

ah512-%: $(AH512_DESIGN) FORCE
	@$(AH512_MAKE) $*

# Sign-off of the derivative and the project's checks on it
# Its [frozen] table compares its pins and outline with the routed base
# layout, so the base is built first. The low-power and derivative makes
# make their own copies of the sources once, first, because the trace reads
# both.
AH512_CHECK_INPUTS = SCAN_NETLIST=$(AH512_DIR)/flow/6_final.v SCAN_CHAINS=$(AH512_DIR)/flow/scan_chains.tsv \
    XCHECK_NETLIST=$(AH512_DIR)/flow/6_final.v SLVT_LAYOUT=$(AH512_DIR)/flow/6_final.def \
    FLOORPLAN_DEF=$(AH512_DIR)/flow/6_final.def

.PHONY: signoff-ah512
signoff-ah512: signoff-base
	@$(LP_MAKE) $(LP_DESIGN)
	@$(AH512_MAKE) $(AH512_DESIGN)
	$(MAKE) ah512-handoff ah512-layout-clock-pins
	signoff run $(AH512_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) ah512-equivalence-final
	$(MAKE) ah512-layout-stage-report REPORT_STAGE=6_final STAGE_SPEF=build/signoff/rotorua_ude_ah512/parasitics/SS.spef
	$(MAKE) check-trace-ah512 check-macro-shift-ah512
	$(MAKE) ah512-check-scan-shift ah512-check-xcheck-netlist ah512-check-slvt ah512-check-floorplan \
	    ah512-check-spares ah512-check-spares-fault $(AH512_CHECK_INPUTS)

# Power at the kit's three corners
# scripts/power_corners.py reads a level's final layout and the run folder
# that its sign-off left (the parasitics extracted at SS, TT and FF and the
# workload run's activity), and gives the level's power at each corner by
# component and by group. It runs on the layouts and sign-off runs that
# make signoff leaves, and is not part of it. Its TT total must equal the
# run's power_mw. make power-corners-LEVEL runs one level.
POWER_LEVELS := base eco g1000 g1000_mtu lp rect ah512
POWER_DIR := build/power_corners
power_name_base := rotorua_ude
power_name_eco := rotorua_ude_eco
power_name_g1000 := rotorua_ude_1000
power_name_g1000_mtu := rotorua_ude_1000_mtu
power_name_lp := rotorua_ude_lp
power_name_rect := rotorua_ude_rect
power_name_ah512 := rotorua_ude_ah512
power_layout_base := build/flow
power_layout_eco := $(ECO_DIR)/flow
power_layout_g1000 := $(GRADE_DIR)/flow
power_layout_g1000_mtu := $(MTU_DIR)/flow
power_layout_lp := $(LP_DIR)/flow
power_layout_rect := $(RECT_DIR)/flow
power_layout_ah512 := $(AH512_DIR)/flow
power_env_base :=
power_env_eco :=
power_env_g1000 := SPEED_GRADE=1000
power_env_g1000_mtu := SPEED_GRADE=1000
power_env_lp := LOW_POWER=1
power_env_rect := LOW_POWER=1 OUTLINE=rect
power_env_ah512 := LOW_POWER=1 CACHE_ENTRIES=512
POWER_CORNERS = $(power_env_$(1)) $(PYTHON) scripts/power_corners.py --level $(power_name_$(1)) \
    --config signoff/$(power_name_$(1)).toml --def $(power_layout_$(1))/6_final.def \
    --signoff build/signoff/$(power_name_$(1)) --kit-liberty $(ASAP7_LIB) --work $(POWER_DIR)/$(power_name_$(1))

.PHONY: power-corners power-corners-fault power-corners-fault-runs $(addprefix power-corners-,$(POWER_LEVELS))
power-corners: $(addprefix power-corners-,$(POWER_LEVELS))
	$(PYTHON) scripts/power_table.py $(foreach level,$(POWER_LEVELS),$(POWER_DIR)/$(power_name_$(level))/summary.json) \
	    --out $(POWER_DIR)/power_corners.rst

$(addprefix power-corners-,$(POWER_LEVELS)): power-corners-%:
	@mkdir -p $(POWER_DIR)
	@set -o pipefail; $(call POWER_CORNERS,$*) | tee $(POWER_DIR)/$(power_name_$*).out

# The script's input checks, each on a planted fault: no activity file, a
# corner without its parasitics, a level whose final layout is not built,
# and a sign-off run made on another layout. Each must fail with its own
# message, and the unchanged inputs must pass.
power-corners-fault:
	$(PYTHON) scripts/test_power_corners.py --work $(POWER_DIR)/cases

# Two faults that need a whole corner's run, on the base's built layout and
# sign-off run: a power_mw that the TT total does not meet, and an activity
# file that names half of the pins. Each must fail.
power-corners-fault-runs:
	$(PYTHON) scripts/test_power_corners.py --work $(POWER_DIR)/cases_runs --runs \
	    --level $(power_name_base) --def $(power_layout_base)/6_final.def \
	    --signoff build/signoff/$(power_name_base) --kit-liberty $(ASAP7_LIB)

clean:
	rm -rf build/*
