# Revision 1.3: revision 1.2's function with clock gates on the register
# banks, laid out again with the spare base's fabric and decap cells in
# release 1.0's outline and pad ring. The copy takes revision 1.2's patches
# and then its own, and its design description carries the grade's period.

REV13_BUILD ?= build/r13
REV13_SRC = $(REV13_BUILD)/src
REV13_PATCHES ?= $(REV12_PATCHES) eco/rev13_rtl.patch eco/rev13_bench.patch
REV13_COPY_INPUTS = design.json rtl/wmsp.f $(wildcard rtl/*.sv) $(wildcard tb/*.sv) \
	$(REV13_PATCHES) eco/design_copy.py grade/design_grade.py

# Synthesis of the copy, included here so that its folder is set before
# the rules below name it
include tools/rev13_synth.mk

.PHONY: rev13-src rev13-inputs rev13-bench

rev13-src: $(REV13_SRC)/design.json

# Renew the stamp only when the period or the content of an input changes.
# A listed patch that does not exist fails here.
$(REV13_BUILD)/src.sha256: rev13-inputs
	@mkdir -p $(@D)
	@{ echo "PERIOD_NS $(GRADE_PERIOD_NS)"; sha256sum $(REV13_COPY_INPUTS); } > $@.$$$$ || \
	    { rm -f $@.$$$$; echo "rev13: FAIL, an input of the copy is missing"; exit 1; }; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Patch the copy and give its design description the grade's period
$(REV13_SRC)/design.json: $(REV13_BUILD)/src.sha256
	$(call patched_copy,rev13,$(REV13_SRC),$(REV13_PATCHES))
	@python3 grade/design_grade.py $@.new $(GRADE_PERIOD_NS) > $@.grade
	@rm $@.new && mv $@.grade $@
	@echo "rev13: design description $@, core_clk at $(GRADE_PERIOD_NS) ns"

# Lock, design and bench checks of revision 1.3
rev13-bench: $(REV13_SRC)/design.json
	signoff run signoff/wmsp_125_rev13.toml --only lock,design,bench --out build/signoff/r13-bench

# Equivalence runs for mutation survivors of revision 1.3, on its copy. The
# list names the copy's sources under build/r13/src.
.PHONY: rev13-mutant-proofs
rev13-mutant-proofs: $(REV13_SRC)/design.json
	EQUIV_BUILD=$(REV13_BUILD)/equiv EQUIV_LIST=tests/equiv/rev13/proofs.txt tools/mutant_equiv.sh

# Layout: the spare base's settings on revision 1.3's netlist
REV13_FLOW = $(REV13_BUILD)/flow
REV13_FLOW_VARS = $(filter-out FLOW_BUILD=% NETLIST=%,$(SPARES_FLOW_VARS)) FLOW_BUILD=$(REV13_FLOW) \
	NETLIST=$(REV13_SYNTH_DIR)/wmsp_chip.v SCAN_PORT_LEVELS=1 ANTENNA_ECO=1 ELECTRICAL_ECO=1
REV13_MAKE = $(MAKE) --no-print-directory $(REV13_FLOW_VARS)

.PHONY: rev13-place rev13-cts rev13-grt rev13-route rev13 rev13-views rev13-signoff-run rev13-checks \
	rev13-ir-maps rev13-stage-paths rev13-hold-compare rev13-spare-report rev13-power-units rev13-early \
	rev13-signoff

rev13-place: grade-liberty $(REV13_SYNTH_DIR)/wmsp_chip.v
	@$(REV13_MAKE) place
rev13-cts: rev13-place
	@$(REV13_MAKE) cts
rev13-grt: rev13-cts
	@$(REV13_MAKE) grt
rev13-route: rev13-grt
	@$(REV13_MAKE) route
rev13: rev13-route
	@$(REV13_MAKE) gds layout-picture

# Hand-off views and the chain map of the finished layout
rev13-views: rev13
	@$(REV13_MAKE) views HANDOFF_LAYOUT=$(REV13_FLOW)

# Early sign-off of the placed layout
rev13-early: rev13-place
	signoff run signoff/wmsp_125_rev13.toml --early $(REV13_FLOW)/3_place.def --out $(REV13_FLOW)/early

# Sign-off of revision 1.3, held pin for pin to release 1.0's finished layout
rev13-signoff-run: $(REV13_SRC)/design.json $(REV13_SYNTH_DIR)/wmsp_chip.v
	signoff run signoff/wmsp_125_rev13.toml -D flow=$(FLOW_BUILD) -D rev13=$(REV13_BUILD) \
	    --out build/signoff/wmsp_125_rev13 $(SIGNOFF_FLAGS)

rev13-checks:
	@$(REV13_MAKE) -k checks CHECK_SIGNOFF_RUN=build/signoff/wmsp_125_rev13 CHECK_BUILD=$(REV13_BUILD)/checks XPROP_FILE_LIST=$(REV13_SRC)/wmsp.f

# See the capture check fail on a clock gate stuck open
.PHONY: rev13-checks-selftest
rev13-checks-selftest:
	@$(REV13_MAKE) check-scan-capture-gate-selftest CHECK_BUILD=$(REV13_BUILD)/checks

rev13-ir-maps:
	@$(REV13_MAKE) ir-maps HANDOFF_LAYOUT=$(REV13_FLOW) \
	    IR_FUNC_POWER=build/signoff/wmsp_125_rev13/power/instances.tsv IR_MAPS_RUNS=runs/ir_rev13_

REV13_SIGNOFF_TIMING ?= build/signoff/wmsp_125_rev13/timing/func
rev13-stage-paths:
	@$(REV13_MAKE) stage-paths STAGE_PATHS_FLOW=$(REV13_FLOW) STAGE_PATHS_SIGNOFF=$(REV13_SIGNOFF_TIMING)

# Hold of every endpoint with the flow's parasitics beside sign-off's
rev13-hold-compare:
	@$(REV13_MAKE) hold-compare HOLD_COMPARE_FLOW=$(REV13_FLOW) \
	    HOLD_COMPARE_SIGNOFF=build/signoff/wmsp_125_rev13/timing

# Spare cells by master, decap cells, and each unit's distance to a group
rev13-spare-report:
	@python3 flow/spare_report.py $(REV13_FLOW)/final.def $(SPARES_LEF) > $(REV13_BUILD)/spare_report.txt; \
	    status=$$?; cat $(REV13_BUILD)/spare_report.txt; exit $$status

# Power by unit and cell group, held to sign-off's total
rev13-power-units:
	@$(MAKE) --no-print-directory power-units POWER_RUN=build/signoff/wmsp_125_rev13

# Revision 1.3 from synthesis to its sign-off, checks and maps
rev13-signoff: rev13-views
	@status=0; $(MAKE) -k rev13-signoff-run || status=1; \
	    $(MAKE) -k rev13-bench-survivors rev13-bench-unmended rev13-spare-report rev13-checks rev13-checks-selftest rev13-ir-maps rev13-stage-paths \
	        rev13-hold-compare rev13-power-units || status=1; \
	    exit $$status

# Loads of every clock gate on the bench workload, in the RTL of the copy
REV13_GATE_DUTY = $(REV13_BUILD)/gate_duty
.PHONY: rev13-gate-duty rev13-gate-plan
rev13-gate-duty: $(REV13_SRC)/design.json
	@GATE_DUTY_LIST=$(REV13_SRC)/wmsp.f GATE_DUTY_DESIGN=$(REV13_SRC)/design.json GATE_DUTY_BUILD=$(REV13_GATE_DUTY) \
	    GATE_DUTY_PERIOD=$(GRADE_PERIOD_NS) checks/gate_duty.sh

# Each gate's bank in the synthesized netlist, its loads and the power it
# saves, summed against the goal from revision 1.2's 62.65 mW (run R7)
REV13_BEFORE_MW = 62.652
rev13-gate-plan: rev13-gate-duty $(REV13_SYNTH_DIR)/wmsp_chip.v
	@python3 flow/gate_plan.py $(REV13_SYNTH_DIR)/wmsp_chip.v $(REV13_GATE_DUTY)/counts.txt \
	    --before-mw $(REV13_BEFORE_MW) --rtl $(REV13_SRC)/wmsp.f | tee $(REV13_BUILD)/gate_plan.txt; \
	    exit $${PIPESTATUS[0]}

# Test-mode bench on the copy's RTL: every file of the list is replaced by
# the copy's own
.PHONY: rev13-test-mode
rev13-test-mode: $(REV13_SRC)/design.json
	@TB_BUILD=$(REV13_BUILD)/tbt TEST_MODE_REPLACE="$$(ls $(REV13_SRC)/rtl/*.sv)" tb/test_mode.sh

# Revision 1.3's bench on copies with a mutation survivor applied. Each
# patch under tests/mutants/rev13 goes on top of the copy's patches, in a
# folder of its own, and the bench must fail there, in the run and at the
# check named for the patch, and in no other run but those listed as also
# failing.
REV13_SURVIVORS ?= s2_queue_xmax c96_flush_end
REV13_SURVIVOR_BUILD = build/r13-mut
REV13_SURVIVOR_RUN_s2_queue_xmax = test=worst_row
REV13_SURVIVOR_ERROR_s2_queue_xmax = BENCH ERROR checker: record word [0-9]* (packet type 2 word 13)
REV13_SURVIVOR_ALSO_s2_queue_xmax = test=merge_free
REV13_SURVIVOR_RUN_c96_flush_end = test=resets
REV13_SURVIVOR_ERROR_c96_flush_end = BENCH ERROR: ERRORS 0005 after link soft reset 0
REV13_SURVIVOR_ALSO_c96_flush_end = test=reset_sweep
REV13_SURVIVOR_RUN_s5_row_short = test=row_errors
REV13_SURVIVOR_ERROR_s5_row_short = BENCH ERROR
.PHONY: rev13-bench-survivors
rev13-bench-survivors:
	@status=0; for name in $(REV13_SURVIVORS); do \
	    $(MAKE) --no-print-directory rev13-bench-survivor SURVIVOR=$$name || status=1; \
	done; exit $$status

# Revision 1.3's bench on copies with one of its mends taken out. Each
# patch under tests/unmended/rev13 puts back the RTL before one mend, and
# the run that holds the chip to that mend must fail at its check, and no
# other run.
REV13_UNMENDED ?= u1_close_dropped u2_record_behind_row u3_scan_out_copy u4_clear_rows_lost u5_stall_in_clear u6_strobe_held
REV13_SURVIVOR_RUN_u1_close_dropped = test=overflow
REV13_SURVIVOR_ERROR_u1_close_dropped = BENCH ERROR: no FRAME_END of frame 1
REV13_SURVIVOR_RUN_u2_record_behind_row = test=merge_free
REV13_SURVIVOR_ERROR_u2_record_behind_row = BENCH ERROR: ERRORS\[0\] set in frame
REV13_SURVIVOR_RUN_u3_scan_out_copy = test=row_errors
REV13_SURVIVOR_ERROR_u3_scan_out_copy = BENCH ERROR hold: scan_out\[3\] changed
REV13_SURVIVOR_RUN_u4_clear_rows_lost = test=overflow
REV13_SURVIVOR_ERROR_u4_clear_rows_lost = BENCH ERROR: STATUS reads [0-9A-Fa-f]*, pipeline idle
REV13_SURVIVOR_RUN_u5_stall_in_clear = test=resets
REV13_SURVIVOR_ERROR_u5_stall_in_clear = BENCH ERROR: ERRORS 0014 after link soft reset 0
REV13_SURVIVOR_ALSO_u5_stall_in_clear = test=reset_sweep
REV13_SURVIVOR_RUN_u6_strobe_held = test=reset_sweep
REV13_SURVIVOR_ERROR_u6_strobe_held = BENCH ERROR: offset [0-9-]*: row [0-9]* of frame [0-9]*, column [0-9]* carries receiver [0-9]*
.PHONY: rev13-bench-unmended
rev13-bench-unmended:
	@status=0; for name in $(REV13_UNMENDED); do \
	    $(MAKE) --no-print-directory rev13-bench-survivor SURVIVOR=$$name SURVIVOR_DIR=tests/unmended/rev13 || status=1; \
	done; exit $$status

SURVIVOR_DIR ?= tests/mutants/rev13
.PHONY: rev13-bench-survivor
rev13-bench-survivor:
	@test -n "$(SURVIVOR)" -a -f $(SURVIVOR_DIR)/$(SURVIVOR).patch || \
	    { echo "rev13-bench-survivor: FAIL, no patch $(SURVIVOR_DIR)/$(SURVIVOR).patch"; exit 1; }
	@test -n "$(REV13_SURVIVOR_RUN_$(SURVIVOR))" || \
	    { echo "rev13-bench-survivor: FAIL, no run named for $(SURVIVOR)"; exit 1; }
	@$(MAKE) --no-print-directory rev13-src REV13_BUILD=$(REV13_SURVIVOR_BUILD)/$(SURVIVOR) \
	    REV13_PATCHES="$(REV13_PATCHES) $(SURVIVOR_DIR)/$(SURVIVOR).patch" > /dev/null
	@out=build/signoff/r13-mut-$(SURVIVOR); log=$(REV13_SURVIVOR_BUILD)/$(SURVIVOR)/bench.log; \
	echo "rev13-bench-survivor: $(SURVIVOR), log in $$log"; \
	if signoff run signoff/wmsp_125_rev13.toml -D rev13=$(REV13_SURVIVOR_BUILD)/$(SURVIVOR) --only design,bench -j 4 \
	    --out $$out > $$log 2>&1; then \
	    tail -n 5 $$log; echo "rev13-bench-survivor: FAIL, the bench passed $(SURVIVOR)"; exit 1; \
	fi; \
	grep -q '^PASS  *design' $$log || \
	    { tail -n 20 $$log; echo "rev13-bench-survivor: FAIL, the design check did not pass"; exit 1; }; \
	ls $$out/bench/run.*.log > /dev/null || { echo "rev13-bench-survivor: FAIL, no run logs in $$out/bench"; exit 1; }; \
	expected=$$(ls $$out/bench/run.$(REV13_SURVIVOR_RUN_$(SURVIVOR)),*.log 2>/dev/null); \
	test -n "$$expected" -a -f "$$expected" || \
	    { echo "rev13-bench-survivor: FAIL, no log of run $(REV13_SURVIVOR_RUN_$(SURVIVOR)) in $$out/bench"; exit 1; }; \
	status=0; \
	for run in $$(grep -L '^BENCH FAIL' $$out/bench/run.*.log); do \
	    grep -q '^BENCH PASS' $$run || \
	        { echo "rev13-bench-survivor: $$run neither passed nor failed"; status=1; }; \
	done; \
	for run in $$(grep -l '^BENCH FAIL' $$out/bench/run.*.log); do \
	    also=0; for name in $(REV13_SURVIVOR_ALSO_$(SURVIVOR)); do \
	        case $$run in $$out/bench/run.$$name,*) also=1 ;; esac; \
	    done; \
	    if [ $$also -eq 1 ]; then \
	        echo "rev13-bench-survivor: $$run failed too, as listed"; grep -m 1 'BENCH ERROR' $$run; \
	    elif [ "$$run" != "$$expected" ]; then \
	        grep -m 3 'BENCH ERROR' $$run; echo "rev13-bench-survivor: $$run failed too"; status=1; \
	    fi; \
	done; \
	grep -q '^BENCH FAIL' $$expected || { echo "rev13-bench-survivor: $$expected did not fail"; status=1; }; \
	grep -m 1 'BENCH ERROR' $$expected | grep -q '$(REV13_SURVIVOR_ERROR_$(SURVIVOR))' || \
	    { grep -m 3 'BENCH ERROR' $$expected; echo "rev13-bench-survivor: the first error is not the expected check"; status=1; }; \
	grep -m 3 'BENCH ERROR' $$expected; \
	if [ $$status -eq 0 ]; then \
	    echo "rev13-bench-survivor: PASS, $(SURVIVOR) failed $(REV13_SURVIVOR_RUN_$(SURVIVOR)) at its check and no unlisted run"; \
	else \
	    echo "rev13-bench-survivor: FAIL, $(SURVIVOR)"; exit 1; \
	fi

# Cost of the reset term in the gate enables: the copy synthesized again
# without it, beside the copy's own synthesis
REV13_TERM_BUILD = build/r13-term
.PHONY: rev13-reset-term-cost
rev13-reset-term-cost: $(REV13_SYNTH_DIR)/wmsp_chip.v
	@$(MAKE) --no-print-directory rev13-synth REV13_BUILD=$(REV13_TERM_BUILD) \
	    REV13_PATCHES="$(REV13_PATCHES) eco/rev13_reset_term_study.patch"
	@echo "rev13-reset-term-cost: with the term ($(REV13_SYNTH_DIR)/cells.txt)"; cat $(REV13_SYNTH_DIR)/cells.txt
	@echo "rev13-reset-term-cost: without it ($(REV13_TERM_BUILD)/synth/cells.txt)"; cat $(REV13_TERM_BUILD)/synth/cells.txt
