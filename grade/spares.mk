# Spare base of the 125 MHz grade: the grade's netlist laid out again with a
# spare-cell fabric and decap cells, so that a later revision changes only
# the metal and via masks

SPARES_BUILD ?= build/g125s
SPARES_FLOW = $(SPARES_BUILD)/flow
SPARES_DECAP = sg13g2_decap_8 sg13g2_decap_4

.PHONY: spares-place spares-cts spares-grt spares-route spares spares-views spares-signoff-run \
	spares-checks spares-ir-maps spares-stage-paths spares-hold-compare spares-signoff spares-report spares-report-selftest

# The grade's settings with the spare fabric and decap cells added
SPARES_FLOW_VARS = $(filter-out FLOW_BUILD=%,$(GRADE_FLOW_VARS)) FLOW_BUILD=$(SPARES_FLOW) \
	SPARE_TCL=flow/spares.tcl DECAP_CELLS="$(SPARES_DECAP)"
SPARES_MAKE = $(MAKE) --no-print-directory $(SPARES_FLOW_VARS)

spares-place: grade-liberty $(GRADE_SYNTH_DIR)/wmsp_chip.v
	@$(SPARES_MAKE) place
spares-cts: spares-place
	@$(SPARES_MAKE) cts
spares-grt: spares-cts
	@$(SPARES_MAKE) grt
spares-route: spares-grt
	@$(SPARES_MAKE) route
spares: spares-route
	@$(SPARES_MAKE) gds layout-picture

spares-views: spares
	@$(SPARES_MAKE) views HANDOFF_LAYOUT=$(SPARES_FLOW)

# Sign-off of the spare base, held pin for pin to release 1.0's finished layout
spares-signoff-run: $(GRADE_SRC)/design.json $(GRADE_SYNTH_DIR)/wmsp_chip.v
	signoff run signoff/wmsp_125_spares.toml -D flow=$(FLOW_BUILD) -D eco=$(ECO_BUILD) -D grade=$(GRADE_BUILD) \
	    -D spares=$(SPARES_BUILD) --out build/signoff/wmsp_125_spares $(SIGNOFF_FLAGS)

spares-checks:
	@$(SPARES_MAKE) -k checks CHECK_SIGNOFF_RUN=build/signoff/wmsp_125_spares CHECK_BUILD=$(SPARES_BUILD)/checks XPROP_FILE_LIST=$(ECO_SRC)/wmsp.f

spares-ir-maps:
	@$(SPARES_MAKE) ir-maps HANDOFF_LAYOUT=$(SPARES_FLOW) \
	    IR_FUNC_POWER=build/signoff/wmsp_125_spares/power/instances.tsv IR_MAPS_RUNS=runs/ir_spares_

SPARES_SIGNOFF_TIMING ?= build/signoff/wmsp_125_spares/timing/func
spares-stage-paths:
	@$(SPARES_MAKE) stage-paths STAGE_PATHS_FLOW=$(SPARES_FLOW) \
	    STAGE_PATHS_SIGNOFF=$(SPARES_SIGNOFF_TIMING)

# Hold of every endpoint with the flow's parasitics beside sign-off's
spares-hold-compare:
	@$(SPARES_MAKE) hold-compare HOLD_COMPARE_FLOW=$(SPARES_FLOW) \
	    HOLD_COMPARE_SIGNOFF=build/signoff/wmsp_125_spares/timing

# Spare cells by master, decap cells, and each unit's distance to a group
SPARES_LEF = $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef
spares-report:
	@python3 flow/spare_report.py $(SPARES_FLOW)/final.def $(SPARES_LEF) > $(SPARES_BUILD)/spare_report.txt; \
	    status=$$?; cat $(SPARES_BUILD)/spare_report.txt; exit $$status

# See the report fail on a layout with a unit far from every group
spares-report-selftest:
	@mkdir -p $(SPARES_BUILD)
	@if python3 flow/spare_report.py tests/cases/checks/spare_report_far.def $(SPARES_LEF) \
	    > $(SPARES_BUILD)/spare_report_selftest.txt; then \
	    echo "spares-report-selftest: FAIL, a unit 2.8 mm from every group passed"; exit 1; \
	elif grep '^spare-report: FAIL' $(SPARES_BUILD)/spare_report_selftest.txt; then \
	    echo "spares-report-selftest: PASS, the bad input failed"; \
	else \
	    cat $(SPARES_BUILD)/spare_report_selftest.txt; echo "spares-report-selftest: FAIL for another reason"; exit 1; \
	fi

# The spare base from the grade's synthesis to its sign-off, checks and maps
spares-signoff: spares-views
	@status=0; $(MAKE) -k spares-signoff-run || status=1; \
	    $(MAKE) -k spares-report spares-checks spares-ir-maps spares-stage-paths || status=1; exit $$status

# The finished layout's files, which the spares target writes
ifneq ($(FLOW_BUILD),$(SPARES_FLOW))
$(SPARES_FLOW)/final.odb $(SPARES_FLOW)/final.v: $(SPARES_FLOW)/final.def ;
endif
