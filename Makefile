# Rewarewa-WMSP build

SHELL := /bin/bash
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

.DEFAULT_GOAL := help

include rtl/rtl.mk
include tools/synth.mk
NETLIST ?= $(SYNTH_DIR)/wmsp_chip.v
include flow/flow.mk
include tools/equiv.mk
include checks/checks.mk
include flow/reports.mk
include tb/tb.mk
include eco/eco.mk
include grade/grade.mk
include grade/spares.mk
include eco/rev12.mk
include eco/rev13.mk

SIGNOFF_CONFIG := signoff/wmsp.toml

.PHONY: help bench early ci signoff signoff-run

help:
	@echo "make lint | synth | equiv | floorplan | pdn | place | check-floorplan"
	@echo "make bench | early | ci | signoff"
	@echo "make eco-src | eco-synth | eco | eco-signoff | eco-bench"
	@echo "make grade-src | grade-synth | grade | grade-signoff | grade-bench"
	@echo "make spares | spares-signoff | spares-report"
	@echo "make rev12-src | rev12-synth | rev12-bench | rev12-plan | rev12 | rev12-signoff"
	@echo "make rev13-src | rev13-synth | rev13-bench | rev13-gate-plan | rev13 | rev13-signoff"

# Run the sign-off command's lock, design, bench, coverage and mutant checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Run the lock, design and bench checks of revision 1.1 on the patched copy
.PHONY: eco-bench
eco-bench: eco-src
	signoff run signoff/wmsp_rev11.toml --only lock,design,bench --out build/signoff/rev11-bench

# Hold the placed design's constraints and taps to the limits
early: $(FLOW_BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def --out $(FLOW_BUILD)/early

# Regenerate the scenes and compare them with the committed ones
.PHONY: model-check
model-check:
	python3 model/gen_cases.py --check

# Landing checks
ci: model-check bench eco-bench eco-bench-selftest grade-bench rev12-bench rev12-bench-selftest rev13-bench rev13-bench-survivors rev13-bench-unmended \
	spares-report-selftest eco-paths-selftest stage-paths-selftest hold-compare-selftest check-hold-buffers-selftest \
	check-fill-rules-selftest check-drc-windows-selftest \
	test-mode test-mode-selftest rev13-test-mode place gates gates-selftest check-floorplan equiv-placed early rev13-early

# Fail on a constraint that matches nothing, an unconstrained endpoint,
# an illegal macro or a supply pin off the grid
GATES_DIR = $(FLOW_BUILD)/gates
.PHONY: gates gates-selftest
gates: $(FLOW_BUILD)/3_place.odb
	@mkdir -p $(GATES_DIR)
	@for mode in func mbist shift capture layout; do \
	    GATES_DB=$(FLOW_BUILD)/3_place.odb GATES_DIR=$(GATES_DIR) GATES_MODE=$$mode \
	        $(PNR) flow/gates.tcl > $(GATES_DIR)/$$mode.log 2>&1; status=$$?; \
	    grep '^gates:' $(GATES_DIR)/$$mode.log; \
	    [ $$status -eq 0 ] || { tail -n 5 $(GATES_DIR)/$$mode.log; exit 1; }; \
	done

# See the gates fail on constraints that name a missing register
gates-selftest: $(FLOW_BUILD)/3_place.odb
	@mkdir -p $(GATES_DIR)/selftest
	@if GATES_SDC=tests/cases/gates/unmatched.sdc GATES_DB=$(FLOW_BUILD)/3_place.odb \
	    GATES_DIR=$(GATES_DIR)/selftest GATES_MODE=func $(PNR) flow/gates.tcl \
	    > $(GATES_DIR)/selftest/func.log 2>&1; then \
	    echo "gates-selftest: FAIL, the gates passed a bad input"; exit 1; \
	else \
	    grep '^gates: FAIL' $(GATES_DIR)/selftest/func.log; echo "gates-selftest: PASS, the bad input failed"; \
	fi

# Rebuild every result from the RTL to the GDS, then run two parts side by
# side. The first is release 1.0's whole sign-off, the project's own checks
# and the IR maps on that layout, then the revision 1.1 ECO on it with its
# sign-off, checks and maps, and then revision 1.3's layout with its
# sign-off, checks and maps; the ECO's timing round reads release 1.0's
# sign-off parasitics, so it follows that run, and runs even where release
# 1.0 has failed a check. The second is the 125 MHz layouts one after the
# other, each with its sign-off, checks, maps and stage comparison: the
# grade, its spare base, whose layout is made during the grade's sign-off,
# and revision 1.2 on the spare base, whose timing round reads the spare
# base's sign-off parasitics. Three sign-off runs at
# once outgrew the machine's 47 GB (the spare base's alone holds 11 GB), so
# no more than two run together. The second part prints its log when it
# ends.
signoff: gds views eco-src grade-synth grade-liberty
	@status=0; $(MAKE) -j2 -k signoff-release signoff-125 || status=1; exit $$status

.PHONY: signoff-release signoff-125
signoff-release:
	@status=0; $(MAKE) -j1 -k signoff-run checks ir-maps || status=1; \
	    $(MAKE) -j1 eco-signoff || status=1; \
	    $(MAKE) -j1 rev13-signoff || status=1; exit $$status

signoff-125:
	@mkdir -p $(GRADE_BUILD)
	@echo "grade: the 125 MHz grade, spare base and revision 1.2, log in $(GRADE_BUILD)/signoff.log"
	@status=0; $(MAKE) -j2 -k grade-signoff spares-views > $(GRADE_BUILD)/signoff.log 2>&1 || status=1; \
	    $(MAKE) -j1 spares-signoff >> $(GRADE_BUILD)/signoff.log 2>&1 || status=1; \
	    $(MAKE) -j1 rev12-signoff >> $(GRADE_BUILD)/signoff.log 2>&1 || status=1; \
	    cat $(GRADE_BUILD)/signoff.log; exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) -D synth=$(SYNTH_DIR) --out build/signoff/wmsp $(SIGNOFF_FLAGS)
