# Revision 1.2: the output stall flag, a metal-only ECO of the 125 MHz grade's
# spare-cell layout. The copy takes revision 1.1's patches and then its own,
# and its design description carries the grade's core period.

REV12_BUILD ?= build/r12
REV12_SRC = $(REV12_BUILD)/src
REV12_PATCHES ?= eco/rev11_rtl.patch eco/rev11_bench.patch eco/rev12_rtl.patch eco/rev12_bench.patch
REV12_COPY_INPUTS = design.json rtl/wmsp.f $(wildcard rtl/*.sv) $(wildcard tb/*.sv) \
	$(REV12_PATCHES) eco/design_copy.py grade/design_grade.py

# Synthesis of the copy, included here so that its folder is set before
# the rules below name it
include tools/rev12_synth.mk

.PHONY: rev12-src rev12-inputs rev12-bench

rev12-src: $(REV12_SRC)/design.json

# Renew the stamp only when the period or the content of an input changes.
# A listed patch that does not exist fails here.
$(REV12_BUILD)/src.sha256: rev12-inputs
	@mkdir -p $(@D)
	@{ echo "PERIOD_NS $(GRADE_PERIOD_NS)"; sha256sum $(REV12_COPY_INPUTS); } > $@.$$$$ || \
	    { rm -f $@.$$$$; echo "rev12: FAIL, an input of the copy is missing"; exit 1; }; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Patch the copy and give its design description the grade's period
$(REV12_SRC)/design.json: $(REV12_BUILD)/src.sha256
	$(call patched_copy,rev12,$(REV12_SRC),$(REV12_PATCHES))
	@python3 grade/design_grade.py $@.new $(GRADE_PERIOD_NS) > $@.grade
	@rm $@.new && mv $@.grade $@
	@echo "rev12: design description $@, core_clk at $(GRADE_PERIOD_NS) ns"

# Lock, design and bench checks of revision 1.2
rev12-bench: $(REV12_SRC)/design.json
	signoff run signoff/wmsp_125_rev12.toml --only lock,design,bench --out build/signoff/r12-bench


# Metal-only ECO on the routed spare base: the spare gates of the change are
# joined to the logic by metal, and only the nets that change are rerouted
REV12_FLOW = $(REV12_BUILD)/flow
REV12_START_PARASITICS ?= build/signoff/wmsp_125_spares/parasitics
REV12_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
REV12_VARS = ECO_BASE=$(SPARES_FLOW) ECO_FLOW=$(REV12_FLOW) SET_RC_TCL=flow/grade_rc.tcl \
	EXTRACT_RULES=$(GRADE_RULES) SRAM_LIB_DIR=$(abspath $(GRADE_LIB_DIR)) TIMING_VIEWS=signoff
REV12_ROUTE_INPUTS = $(SPARES_FLOW)/final.def $(REV12_FLOW)/eco_nets.tsv $(ECO_TCL) flow/eco12.tcl \
	flow/eco12_route.tcl flow/def_splice.py flow/eco12_load.tcl flow/load.tcl \
	$(GRADE_SDC) flow/grade_rc.tcl $(PNR_OPTIONS_TCL)
REV12_TIMING_INPUTS = $(REV12_FLOW)/eco_route.sha256 flow/eco_timing.tcl $(wildcard constraints/*.sdc) \
	$(wildcard $(GRADE_SDC_DIR)/*.sdc) $(wildcard constraints/*.tcl $(GRADE_SDC_DIR)/*.tcl) \
	$(REV12_START_PARASITICS)/slow_1p08V_125C.spef $(REV12_START_PARASITICS)/fast_1p32V_m40C.spef
REV12_FINISH_INPUTS = $(REV12_FLOW)/eco_timing.sha256 $(ECO_TCL) flow/extract.tcl flow/eco12_finish.tcl \
	flow/grade_rc.tcl $(PNR_OPTIONS_TCL)

.PHONY: rev12-nets rev12-plan rev12 rev12-timing rev12-gds rev12-views rev12-chain-map rev12-paths \
	rev12-signoff-run rev12-checks rev12-ir-maps rev12-hold-compare rev12-signoff

rev12-nets: $(REV12_FLOW)/eco_nets.tsv
rev12: $(REV12_FLOW)/final.def
rev12-timing: $(REV12_FLOW)/timing/summary.txt
rev12-gds: $(REV12_FLOW)/final.gds

# Nets of the base that compute what the change reads, proved over each cone
$(REV12_FLOW)/eco_nets.tsv: $(SPARES_FLOW)/final.v flow/eco_nets.py
	@mkdir -p $(@D)
	@python3 flow/eco_nets.py $< $(REV12_LIBERTY) $@.new
	@mv $@.new $@

# List the spares and nets that the change takes, without editing the layout
rev12-plan: $(REV12_FLOW)/eco_nets.tsv
	@$(REV12_VARS) ECO_PLAN_ONLY=1 $(PNR) flow/eco12.tcl > $(REV12_FLOW)/plan.log 2>&1 || \
	    { tail -n 20 $(REV12_FLOW)/plan.log; exit 1; }
	@grep '^eco:' $(REV12_FLOW)/plan.log

$(REV12_FLOW)/eco_route.sha256: flow-stamps $(SPARES_FLOW)/final.def $(REV12_FLOW)/eco_nets.tsv
	$(call renew_stamp,$(REV12_ROUTE_INPUTS))

$(REV12_FLOW)/eco_timing.sha256: $(REV12_FLOW)/eco_route.sha256 flow-stamps
	@for file in $(REV12_START_PARASITICS)/slow_1p08V_125C.spef $(REV12_START_PARASITICS)/fast_1p32V_m40C.spef; do \
	    test -f $$file || { echo "rev12: FAIL, no sign-off parasitics $$file of the spare base, which make spares-signoff-run writes"; exit 1; }; \
	done
	$(call renew_stamp,$(REV12_TIMING_INPUTS))

$(REV12_FLOW)/6_finish.sha256: $(REV12_FLOW)/eco_timing.sha256 flow-stamps
	$(call renew_stamp,$(REV12_FINISH_INPUTS))

$(REV12_FLOW)/7_gds.sha256: $(REV12_FLOW)/6_finish.sha256 flow-stamps
	$(call renew_stamp,$(REV12_FLOW)/6_finish.sha256 flow/gds.py flow/fill.py)

# Join the spares, route the changed nets with every other net held, and
# splice their wires into the edited layout
$(REV12_FLOW)/eco_route.odb: $(REV12_FLOW)/eco_route.sha256
	@echo "rev12: spare gates of the change, log in $(REV12_FLOW)/eco.log"
	@$(REV12_VARS) $(PNR) flow/eco12.tcl > $(REV12_FLOW)/eco.log 2>&1 || \
	    { tail -n 20 $(REV12_FLOW)/eco.log; exit 1; }
	@grep -E '^eco: (spare|reads|[0-9]+ nets)' $(REV12_FLOW)/eco.log
	@echo "rev12: route of the changed nets, log in $(REV12_FLOW)/eco_route.log"
	@$(REV12_VARS) $(PNR_WIDE) flow/eco12_route.tcl > $(REV12_FLOW)/eco_route.log 2>&1 || \
	    { tail -n 20 $(REV12_FLOW)/eco_route.log; exit 1; }
	@grep -E '^eco-route:|DRT-0199' $(REV12_FLOW)/eco_route.log | tail -n 4
	@python3 flow/def_splice.py $(REV12_FLOW)/eco_edit.def $(REV12_FLOW)/eco_routed_scratch.def \
	    $(REV12_FLOW)/eco_changed.txt $(REV12_FLOW)/eco_route.def
	@$(REV12_VARS) $(PNR) flow/eco12_load.tcl > $(REV12_FLOW)/eco_load.log 2>&1 || \
	    { tail -n 20 $(REV12_FLOW)/eco_load.log; exit 1; }
	@grep -E 'ANT-0002' $(REV12_FLOW)/eco_load.log

# Time every mode at the slow and fast corner with sign-off's parasitics
$(REV12_FLOW)/timing/summary.txt: $(REV12_FLOW)/eco_timing.sha256 $(REV12_FLOW)/eco_route.odb
	@mkdir -p $(@D)
	@rm -f $@.new
	@for mode in $(ECO_MODES); do for corner in slow fast; do \
	    ECO_FLOW=$(REV12_FLOW) ECO_MODE=$$mode ECO_CORNER=$$corner ECO_START_PARASITICS=$(REV12_START_PARASITICS) \
	        ECO_SDC_DIR=$(GRADE_SDC_DIR) $(PNR) flow/eco_timing.tcl > $(@D)/$${mode}_$$corner.log 2>&1; status=$$?; \
	    grep '^eco-timing:' $(@D)/$${mode}_$$corner.log >> $@.new || tail -n 5 $(@D)/$${mode}_$$corner.log; \
	    [ $$status -eq 0 ] || { cat $@.new; exit 1; }; \
	done; done
	@mv $@.new $@
	@cat $@

# Write the layout and its parasitics
$(REV12_FLOW)/final.def: $(REV12_FLOW)/6_finish.sha256 $(REV12_FLOW)/timing/summary.txt
	@echo "rev12: layout views, log in $(REV12_FLOW)/eco_finish.log"
	@$(REV12_VARS) $(PNR) flow/eco12_finish.tcl > $(REV12_FLOW)/eco_finish.log 2>&1 || \
	    { tail -n 20 $(REV12_FLOW)/eco_finish.log; exit 1; }
$(REV12_FLOW)/final.odb $(REV12_FLOW)/final.v $(REV12_FLOW)/final.spef $(REV12_FLOW)/final_core.spef: $(REV12_FLOW)/final.def ;

$(REV12_FLOW)/final.gds: $(REV12_FLOW)/7_gds.sha256 $(REV12_FLOW)/final.def
	$(call gds_recipe,$(REV12_FLOW))

# Chain maps of the spare base and of revision 1.2; a sub-make whose flow
# folder is the spare base's takes the first from eco/eco.mk
ifneq ($(FLOW_BUILD),$(SPARES_FLOW))
$(SPARES_FLOW)/chains_final.csv: $(SPARES_FLOW)/final.def flow/chain_map.tcl flow/scan.tcl
	@CHAIN_DEF=$< CHAIN_MAP=$@ $(PNR) flow/chain_map.tcl > $(SPARES_FLOW)/chains_final.log 2>&1 || \
	    { tail -n 20 $(SPARES_FLOW)/chains_final.log; exit 1; }
endif

$(REV12_FLOW)/chains.csv: $(REV12_FLOW)/final.def flow/chain_map.tcl flow/scan.tcl
	@CHAIN_DEF=$< CHAIN_MAP=$@ $(PNR) flow/chain_map.tcl > $(REV12_FLOW)/chains.log 2>&1 || \
	    { tail -n 20 $(REV12_FLOW)/chains.log; exit 1; }
	@grep '^scan: map' $(REV12_FLOW)/chains.log

rev12-chain-map: $(REV12_FLOW)/chains.csv $(SPARES_FLOW)/chains_final.csv
	@if cmp -s $(REV12_FLOW)/chains.csv $(SPARES_FLOW)/chains_final.csv; then \
	    echo "rev12-chain-map: the chain map of revision 1.2 equals the spare base's"; \
	else \
	    diff $(REV12_FLOW)/chains.csv $(SPARES_FLOW)/chains_final.csv | head -n 5; \
	    echo "rev12-chain-map: the chain map of revision 1.2 differs from the spare base's"; \
	fi

REV12_MAKE = $(MAKE) --no-print-directory $(SPARES_FLOW_VARS)
REV12_CHECK_MAKE = $(MAKE) --no-print-directory $(filter-out FLOW_BUILD=%,$(SPARES_FLOW_VARS)) FLOW_BUILD=$(REV12_FLOW)

# Draw the revision 1.2 layout
$(REV12_FLOW)/routed.png: $(REV12_FLOW)/final.def flow/image.tcl
	@echo "flow: picture $@"
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_GRID=false IMAGE_RESOLUTION=6.0 \
	    openroad -no_splash -exit flow/image.tcl > $(REV12_FLOW)/routed_image.log 2>&1 || \
	    { tail -n 20 $(REV12_FLOW)/routed_image.log; exit 1; }

# Hand-off views and IR maps of the revision 1.2 layout
rev12-views: $(REV12_FLOW)/final.gds $(REV12_FLOW)/chains.csv $(REV12_FLOW)/routed.png
	@$(REV12_MAKE) views HANDOFF_LAYOUT=$(REV12_FLOW)

rev12-ir-maps:
	@$(REV12_MAKE) ir-maps HANDOFF_LAYOUT=$(REV12_FLOW) IR_FUNC_POWER=build/signoff/wmsp_125_rev12/power/instances.tsv \
	    IR_MAPS_RUNS=runs/ir_rev12_

# Sign-off of revision 1.2 and the project checks on its layout
rev12-signoff-run: $(REV12_SYNTH_DIR)/wmsp_chip.v $(REV12_SRC)/design.json
	signoff run signoff/wmsp_125_rev12.toml -D flow=$(FLOW_BUILD) -D eco=$(ECO_BUILD) -D grade=$(GRADE_BUILD) \
	    -D spares=$(SPARES_BUILD) -D rev12=$(REV12_BUILD) --out build/signoff/wmsp_125_rev12 $(SIGNOFF_FLAGS)

# The checks' own sub-make takes the revision 1.2 layout as its flow folder,
# and must build nothing there
rev12-checks: $(REV12_FLOW)/chains.csv
	@$(REV12_CHECK_MAKE) -k checks CHECK_SIGNOFF_RUN=build/signoff/wmsp_125_rev12 CHECK_BUILD=$(REV12_BUILD)/checks \
	    CHECK_PLACED_DEF=$(SPARES_FLOW)/3_place.def XPROP_FILE_LIST=$(REV12_SRC)/wmsp.f

# Hold of every endpoint with the finish stage's parasitics beside sign-off's
rev12-hold-compare:
	@$(REV12_MAKE) hold-compare HOLD_COMPARE_FLOW=$(REV12_FLOW) \
	    HOLD_COMPARE_SIGNOFF=build/signoff/wmsp_125_rev12/timing

# Timing round beside sign-off on the ten worst functional setup endpoints
rev12-paths:
	@python3 flow/eco_paths.py $(REV12_FLOW)/timing/func_slow.tsv \
	    build/signoff/wmsp_125_rev12/timing/func/slow_1p08V_125C/sta.tsv > $(REV12_FLOW)/timing/paths.txt; \
	    status=$$?; cat $(REV12_FLOW)/timing/paths.txt; exit $$status

# See the comparison fail where one endpoint differs by 0.08 ns
.PHONY: eco-paths-selftest
eco-paths-selftest:
	@if python3 flow/eco_paths.py tests/cases/checks/eco_paths/round.tsv \
	    tests/cases/checks/eco_paths/signoff_off.tsv > build/eco_paths_selftest.txt 2>&1; then \
	    echo "eco-paths-selftest: FAIL, a difference of 0.08 ns passed"; exit 1; \
	elif grep 'eco-paths: FAIL, the round differs' build/eco_paths_selftest.txt; then \
	    echo "eco-paths-selftest: PASS, the bad input failed"; \
	else \
	    cat build/eco_paths_selftest.txt; echo "eco-paths-selftest: FAIL for another reason"; exit 1; \
	fi

# Revision 1.2 from the spare base's sign-off to its own, checks and maps
rev12-signoff: rev12-views rev12-synth
	@status=0; $(MAKE) -k rev12-signoff-run || status=1; \
	    $(MAKE) -k rev12-paths rev12-chain-map rev12-checks rev12-ir-maps || status=1; exit $$status

include eco/rev12_selftest.mk
