# 125 MHz speed grade: revision 1.1's function laid out again with the core
# clock at 8.0 ns, in release 1.0's outline and pad ring. The RTL is the
# revision 1.1 copy that eco/eco.mk makes; the grade adds its own design
# description, constraints, synthesis, layout and sign-off.

GRADE_BUILD ?= build/g125
GRADE_PERIOD_NS = 8.0
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_SDC_DIR = constraints/grade125
GRADE_SDC = $(GRADE_SDC_DIR)/wmsp_func.sdc
GRADE_FLOW = $(GRADE_BUILD)/flow
GRADE_LIB_DIR = $(GRADE_BUILD)/liberty
GRADE_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Synthesis of the grade, included here so that its folder is set before
# the rules below name it
include tools/grade_synth.mk

.PHONY: grade-src grade-liberty grade-place grade-cts grade-grt grade-route grade grade-views \
	grade-signoff-run grade-checks grade-ir-maps grade-stage-paths grade-hold-compare grade-signoff grade-bench

grade-src: $(GRADE_SRC)/design.json

# Write the grade's design description from the copy's
$(GRADE_SRC)/design.json: $(ECO_SRC)/design.json grade/design_grade.py
	@mkdir -p $(@D)
	@python3 grade/design_grade.py $< $(GRADE_PERIOD_NS) > $@.new
	@mv $@.new $@
	@echo "grade: design description $@, core_clk at $(GRADE_PERIOD_NS) ns"

# Copy the platform's 512x64 SRAM views with the quoted pin limit written
# as a number, as sign-off reads them
GRADE_SRAM_VIEWS = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C, \
	$(GRADE_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)
grade-liberty: $(GRADE_SRAM_VIEWS)
$(GRADE_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(@D)
	@sed -e 's/max_capacitance  : "6.4e-14" ;/max_capacitance  : 0.064 ;/' $< > $@.new
	@grep -q 'max_capacitance  : 0.064 ;' $@.new || { echo "grade: FAIL, no quoted limit in $<"; exit 1; }
	@mv $@.new $@

# Settings of the grade's layout stages: sign-off's timing views, the wire
# values derived from sign-off's extraction rules, and extraction with those
# rules after the detailed route
GRADE_FLOW_VARS = FLOW_BUILD=$(GRADE_FLOW) NETLIST=$(GRADE_SYNTH_DIR)/wmsp_chip.v SDC=$(GRADE_SDC) \
	TIMING_VIEWS=signoff SRAM_LIB_DIR=$(abspath $(GRADE_LIB_DIR)) PLACE_RC_TCL=flow/grade_rc.tcl \
	SET_RC_TCL=flow/grade_rc.tcl EXTRACT_RULES=$(GRADE_RULES) \
	CHECK_FUNC_SDC=$(GRADE_SDC) CHECK_SLEW_SDCS="$(GRADE_SDC) $(GRADE_SDC_DIR)/wmsp_mbist.sdc \
	constraints/wmsp_shift.sdc constraints/wmsp_capture.sdc"
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE_FLOW_VARS)

# Each stage of the grade's layout, through the release stages' rules
grade-place: grade-liberty $(GRADE_SYNTH_DIR)/wmsp_chip.v
	@$(GRADE_MAKE) place
grade-cts: grade-place
	@$(GRADE_MAKE) cts
grade-grt: grade-cts
	@$(GRADE_MAKE) grt
grade-route: grade-grt
	@$(GRADE_MAKE) route
grade: grade-route
	@$(GRADE_MAKE) gds layout-picture

# Hand-off views and the chain map of the finished layout
grade-views: grade
	@$(GRADE_MAKE) views HANDOFF_LAYOUT=$(GRADE_FLOW)

# Lock, design and bench checks of the grade
grade-bench: $(GRADE_SRC)/design.json eco-src
	signoff run signoff/wmsp_125.toml --only lock,design,bench --out build/signoff/g125-bench

# Sign-off of the grade, which is held pin for pin to release 1.0's finished layout
grade-signoff-run: $(GRADE_SRC)/design.json $(GRADE_SYNTH_DIR)/wmsp_chip.v
	signoff run signoff/wmsp_125.toml -D flow=$(FLOW_BUILD) -D eco=$(ECO_BUILD) -D grade=$(GRADE_BUILD) \
	    --out build/signoff/wmsp_125 $(SIGNOFF_FLAGS)

# The checks' own sub-make takes the grade's layout as its flow folder
grade-checks:
	@$(GRADE_MAKE) -k checks CHECK_SIGNOFF_RUN=build/signoff/wmsp_125 CHECK_BUILD=$(GRADE_BUILD)/checks XPROP_FILE_LIST=$(ECO_SRC)/wmsp.f

grade-ir-maps:
	@$(GRADE_MAKE) ir-maps HANDOFF_LAYOUT=$(GRADE_FLOW) IR_FUNC_POWER=build/signoff/wmsp_125/power/instances.tsv \
	    IR_MAPS_RUNS=runs/ir_g125_

# Slack that each stage predicted at sign-off's worst endpoints
GRADE_SIGNOFF_TIMING ?= build/signoff/wmsp_125/timing/func
grade-stage-paths:
	@$(GRADE_MAKE) stage-paths STAGE_PATHS_FLOW=$(GRADE_FLOW) \
	    STAGE_PATHS_SIGNOFF=$(GRADE_SIGNOFF_TIMING)

# Hold of every endpoint with the flow's parasitics beside sign-off's
grade-hold-compare:
	@$(GRADE_MAKE) hold-compare HOLD_COMPARE_FLOW=$(GRADE_FLOW) HOLD_COMPARE_SIGNOFF=build/signoff/wmsp_125/timing

# The grade from synthesis to its sign-off, checks and maps
grade-signoff: grade-views
	@status=0; $(MAKE) -k grade-signoff-run || status=1; \
	    $(MAKE) -k grade-checks grade-ir-maps grade-stage-paths || status=1; exit $$status
