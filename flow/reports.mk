# Timing and size reports

ifeq ($(PNR),)
include tools/pnr.mk
endif

FLOW_BUILD ?= build/flow
SYNTH_DIR ?= build/synth
REPORT_BUILD ?= build/reports
WORST_DEF ?= $(FLOW_BUILD)/final.def
WORST_SPEF ?= $(FLOW_BUILD)/final_core.spef
WORST_LAYOUT = $(patsubst %/,%,$(dir $(WORST_SPEF)))

.PHONY: worst-paths unit-cells

# Time one corner in a session of its own, for the delays $(2)
define worst_session
	@echo "worst-paths: $(1) corner, log in $(REPORT_BUILD)/worst_paths_$(1).log"
	@WORST_CORNER=$(1) WORST_DELAYS="$(2)" WORST_DEF=$(WORST_DEF) \
	    WORST_SPEF=$(if $(filter typ,$(1)),$(WORST_SPEF),$(call corner_spef_dir,$(WORST_LAYOUT))/final_$(1).spef) \
	    WORST_OUT=$(REPORT_BUILD)/worst_paths \
	    $(PNR) flow/worst_paths.tcl > $(REPORT_BUILD)/worst_paths_$(1).log 2>&1 || \
	    { tail -n 20 $(REPORT_BUILD)/worst_paths_$(1).log; echo "worst-paths: FAIL at the $(1) corner"; exit 1; }
	@grep -q '^worst-paths: $(1) corner done' $(REPORT_BUILD)/worst_paths_$(1).log || \
	    { tail -n 20 $(REPORT_BUILD)/worst_paths_$(1).log; echo "worst-paths: FAIL, the $(1) session stopped early"; exit 1; }
	@grep -E '^worst-paths: (data )?(setup|hold) ' $(REPORT_BUILD)/worst_paths_$(1).log
endef

# Worst setup at the slow corner and worst hold at each corner, every mode
worst-paths:
	@mkdir -p $(REPORT_BUILD)
	@$(call corner_spefs,$(WORST_LAYOUT))
	$(call worst_session,slow,max min)
	$(call worst_session,typ,min)
	$(call worst_session,fast,min)
	@echo "worst-paths: worst path of each mode and kind, in $(REPORT_BUILD)/worst_paths.txt"
	@{ grep -h -E '^worst-paths: setup ' $(REPORT_BUILD)/worst_paths_slow.log; \
	   grep -h -E '^worst-paths: hold ' $(foreach corner,slow typ fast,$(REPORT_BUILD)/worst_paths_$(corner).log) | \
	       sort -s -k3,3 -k6,6g | awk '!seen[$$3]++'; } | tee $(REPORT_BUILD)/worst_paths.txt

# Count the cells and their area by unit
UNIT_NETLIST ?= $(SYNTH_DIR)/wmsp_chip.v
unit-cells:
	@mkdir -p $(REPORT_BUILD)
	@python3 flow/unit_cells.py $(UNIT_NETLIST) | tee $(REPORT_BUILD)/unit_cells.txt; exit $${PIPESTATUS[0]}

# Sum sign-off's power of each instance by unit and cell group, held to its
# total
POWER_RUN ?= build/signoff/wmsp_125_rev12
.PHONY: power-units
power-units:
	@mkdir -p $(REPORT_BUILD)
	@total=$$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" \
	    $(POWER_RUN)/report.json) || { echo "power-units: FAIL, no power_mw in $(POWER_RUN)/report.json"; exit 1; }; \
	    python3 flow/power_units.py $(POWER_RUN)/power/instances.tsv --total $$total | \
	    tee $(REPORT_BUILD)/power_units_$(notdir $(POWER_RUN)).txt; exit $${PIPESTATUS[0]}

# Slack that each layout stage predicted at sign-off's ten worst setup and
# ten worst hold endpoints of the functional mode, beside sign-off's own, and
# a miss where the routed stage differs from sign-off by over the bound
STAGE_PATHS_FLOW ?= $(FLOW_BUILD)
STAGE_PATHS_SIGNOFF ?= build/signoff/wmsp/timing/func
STAGE_PATHS_BOUND_NS ?= 0.05
STAGE_PATHS_DIR = $(STAGE_PATHS_FLOW)/stage_paths
.PHONY: stage-paths
stage-paths:
	@mkdir -p $(STAGE_PATHS_DIR)
	@python3 flow/stage_paths.py endpoints $(STAGE_PATHS_SIGNOFF)/slow_1p08V_125C/sta.tsv \
	    $(STAGE_PATHS_SIGNOFF)/fast_1p32V_m40C/sta.tsv $(STAGE_PATHS_DIR)/endpoints.tsv
	@for stage in place cts grt route; do \
	    echo "stage-paths: $$stage stage, log in $(STAGE_PATHS_DIR)/$$stage.log"; \
	    STAGE_PATHS_FLOW=$(STAGE_PATHS_FLOW) STAGE_PATHS_STAGE=$$stage \
	        STAGE_PATHS_ENDPOINTS=$(STAGE_PATHS_DIR)/endpoints.tsv STAGE_PATHS_OUT=$(STAGE_PATHS_DIR)/$$stage.tsv \
	        $(PNR) flow/stage_paths.tcl > $(STAGE_PATHS_DIR)/$$stage.log 2>&1 || \
	        { tail -n 10 $(STAGE_PATHS_DIR)/$$stage.log; exit 1; }; \
	done
	@python3 flow/stage_paths.py compare $(STAGE_PATHS_DIR)/endpoints.tsv \
	    $(foreach stage,place cts grt route,$(STAGE_PATHS_DIR)/$(stage).tsv) $(STAGE_PATHS_BOUND_NS) | \
	    tee $(STAGE_PATHS_DIR)/stage_paths.txt; exit $${PIPESTATUS[0]}

# See the comparison fail on a routed table that is 0.1 ns off sign-off
STAGE_PATHS_CASE = tests/cases/checks/stage_paths
.PHONY: stage-paths-selftest
stage-paths-selftest:
	$(call expect_failure,stage-paths,\
	    python3 flow/stage_paths.py compare $(STAGE_PATHS_CASE)/endpoints.tsv \
	    $(foreach stage,place cts grt route_off,$(STAGE_PATHS_CASE)/$(stage).tsv) $(STAGE_PATHS_BOUND_NS),\
	    ^stage-paths: FAIL)

# Hold slack of every endpoint that sign-off timed at the fast corner, in
# every mode, with the flow's parasitics beside sign-off's; a miss where an
# endpoint has negative hold slack with the flow's parasitics or could not be
# timed. Sign-off extracts the clock trunk's double-width wires at the
# single width of its rule table (runs/extraction.rst), so this is the hold
# check at the drawn width. It reads the corner parasitics of layouts whose
# stages extract with sign-off's rules (the 125 MHz layouts). Release 1.0's
# stages and revision 1.1's ECO keep the platform's extraction and write
# none, so release-hold-compare and eco-hold-compare first extract their
# final databases as those stages do (flow/hold_extract.tcl), into the
# comparison's own folder, and leave the layouts untouched.
HOLD_COMPARE_FLOW ?= $(FLOW_BUILD)
HOLD_COMPARE_SIGNOFF ?= build/signoff/wmsp/timing
HOLD_COMPARE_SPEF ?=
HOLD_COMPARE_DIR = $(HOLD_COMPARE_FLOW)/hold_compare
.PHONY: hold-compare hold-compare-selftest hold-extract release-hold-compare eco-hold-compare
hold-compare:
	@mkdir -p $(HOLD_COMPARE_DIR)
	@python3 flow/hold_compare.py endpoints $(HOLD_COMPARE_SIGNOFF) $(HOLD_COMPARE_DIR)/endpoints.tsv
	@echo "hold-compare: timing the endpoints, log in $(HOLD_COMPARE_DIR)/hold_compare.log"
	@HOLD_COMPARE_LAYOUT=$(HOLD_COMPARE_FLOW) HOLD_COMPARE_ENDPOINTS=$(HOLD_COMPARE_DIR)/endpoints.tsv \
	    HOLD_COMPARE_OUT=$(HOLD_COMPARE_DIR)/joined.tsv HOLD_COMPARE_SPEF=$(HOLD_COMPARE_SPEF) \
	    $(PNR) flow/hold_compare.tcl > $(HOLD_COMPARE_DIR)/hold_compare.log 2>&1 || \
	    { tail -n 10 $(HOLD_COMPARE_DIR)/hold_compare.log; echo "hold-compare: FAIL, the session stopped"; exit 1; }
	@grep -q '^hold-compare: timed ' $(HOLD_COMPARE_DIR)/hold_compare.log || \
	    { tail -n 10 $(HOLD_COMPARE_DIR)/hold_compare.log; echo "hold-compare: FAIL, the session ended early"; exit 1; }
	@python3 flow/hold_compare.py compare $(HOLD_COMPARE_DIR)/joined.tsv | \
	    tee $(HOLD_COMPARE_DIR)/hold_compare.txt; exit $${PIPESTATUS[0]}

# Corner parasitics of a finished layout with the kit's rules and sign-off's
# cut resistances, as the 125 MHz stages write them
HOLD_EXTRACT_DIR = $(HOLD_COMPARE_DIR)/extract
hold-extract:
	@mkdir -p $(HOLD_EXTRACT_DIR)
	@echo "hold-extract: extracting $(HOLD_COMPARE_FLOW)/final.odb, log in $(HOLD_EXTRACT_DIR)/extract.log"
	@HOLD_EXTRACT_LAYOUT=$(HOLD_COMPARE_FLOW) HOLD_EXTRACT_OUT=$(HOLD_EXTRACT_DIR) HOLD_EXTRACT_RULES=$(GRADE_RULES) \
	    $(PNR) flow/hold_extract.tcl > $(HOLD_EXTRACT_DIR)/extract.log 2>&1 || \
	    { tail -n 10 $(HOLD_EXTRACT_DIR)/extract.log; echo "hold-extract: FAIL, the session stopped"; exit 1; }
	@grep '^hold-extract: wrote ' $(HOLD_EXTRACT_DIR)/extract.log || \
	    { tail -n 10 $(HOLD_EXTRACT_DIR)/extract.log; echo "hold-extract: FAIL, the session ended early"; exit 1; }

# Release 1.0 and revision 1.1 at the drawn width, against their sign-off
release-hold-compare:
	@$(MAKE) --no-print-directory hold-extract hold-compare HOLD_COMPARE_FLOW=$(FLOW_BUILD) \
	    HOLD_COMPARE_SIGNOFF=build/signoff/wmsp/timing \
	    HOLD_COMPARE_SPEF=$(FLOW_BUILD)/hold_compare/extract/final_fast.spef
eco-hold-compare:
	@$(MAKE) --no-print-directory hold-extract hold-compare HOLD_COMPARE_FLOW=$(ECO_FLOW) \
	    HOLD_COMPARE_SIGNOFF=build/signoff/wmsp_rev11/timing \
	    HOLD_COMPARE_SPEF=$(ECO_FLOW)/hold_compare/extract/final_fast.spef

# See the comparison fail on a table with one endpoint below zero
HOLD_COMPARE_CASE = tests/cases/checks/hold_compare
hold-compare-selftest:
	$(call expect_failure,hold-compare,\
	    python3 flow/hold_compare.py compare $(HOLD_COMPARE_CASE)/negative.tsv,\
	    ^hold-compare: FAIL.*miss hold)
