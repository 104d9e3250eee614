# Revision 1.1: the revision register as a functional ECO on the release 1.0
# layout. The frozen RTL and bench stay as they are; the patches in eco/ are
# applied to a copy under build/, which the ECO's synthesis, bench and
# sign-off configuration read.

ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
# Name revision 1.1's patches, in the order of their stamp, so that later
# revisions' patches in this folder stay out of its copy
ECO_PATCHES = eco/rev11_bench.patch eco/rev11_rtl.patch
ECO_COPY_INPUTS = design.json rtl/wmsp.f $(wildcard rtl/*.sv) $(wildcard tb/*.sv) \
	$(ECO_PATCHES) eco/design_copy.py

# Synthesis of the copy, included here so that its folder is set before
# the rules below name it
include tools/eco_synth.mk

.PHONY: eco-src eco-inputs

eco-src: $(ECO_SRC)/design.json

# Renew the stamp only when the content of an input changes
# The release and grade parts of make signoff both read this stamp at once,
# so each writes its own temporary file.
$(ECO_BUILD)/src.sha256: eco-inputs
	@mkdir -p $(@D)
	@sha256sum $(ECO_COPY_INPUTS) > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Copy the RTL and bench into folder $(2), apply the patches $(3) in order,
# and write the copy's file list and its design description, with the paths
# of the copy, to $(2)/design.json.new. $(1) names the copy in messages.
define patched_copy
	@echo "$(1): patched copy in $(2)"
	@rm -rf $(2) && mkdir -p $(2)
	@cp -r rtl tb $(2)/
	@for patch in $(3); do \
	    echo "$(1): applying $$patch"; \
	    patch -d $(2) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || \
	        { echo "$(1): FAIL, $$patch does not apply"; exit 1; }; \
	done
	@sed -e 's@^\(rtl/\)@$(2)/\1@' rtl/wmsp.f > $(2)/wmsp.f
	@python3 eco/design_copy.py design.json $(2) > $(2)/design.json.new
endef

$(ECO_SRC)/design.json: $(ECO_BUILD)/src.sha256
	$(call patched_copy,eco,$(ECO_SRC),$(ECO_PATCHES))
	@mv $(ECO_SRC)/design.json.new $@

# ECO layout: the gates of the change on the routed release 1.0 database
ECO_FLOW = $(ECO_BUILD)/flow
ECO_START_PARASITICS ?= build/signoff/wmsp/parasitics
ECO_TCL = flow/corners.tcl flow/stages.tcl flow/eco_edit.tcl
ECO_ROUTE_INPUTS = $(FLOW_BUILD)/final.odb $(ECO_TCL) flow/eco.tcl $(SDC) $(SET_RC_TCL) $(PNR_OPTIONS_TCL)
ECO_TIMING_INPUTS = $(ECO_FLOW)/eco_route.sha256 flow/eco_timing.tcl $(wildcard constraints/*.sdc constraints/*.tcl) \
	$(ECO_START_PARASITICS)/slow_1p08V_125C.spef $(ECO_START_PARASITICS)/fast_1p32V_m40C.spef
ECO_FINISH_INPUTS = $(ECO_FLOW)/eco_timing.sha256 $(ECO_TCL) flow/eco_finish.tcl $(SDC) $(SET_RC_TCL) $(PNR_OPTIONS_TCL)
ECO_MODES = func mbist shift capture

.PHONY: eco eco-timing eco-gds eco-views eco-chain-map eco-signoff-run eco-checks eco-ir-maps eco-signoff

eco: $(ECO_FLOW)/final.def
eco-timing: $(ECO_FLOW)/timing/summary.txt
eco-gds: $(ECO_FLOW)/final.gds

$(ECO_FLOW)/eco_route.sha256: flow-stamps $(FLOW_BUILD)/final.def
	$(call renew_stamp,$(ECO_ROUTE_INPUTS))

$(ECO_FLOW)/eco_timing.sha256: $(ECO_FLOW)/eco_route.sha256 flow-stamps
	@for file in $(ECO_START_PARASITICS)/slow_1p08V_125C.spef $(ECO_START_PARASITICS)/fast_1p32V_m40C.spef; do \
	    test -f $$file || { echo "eco: FAIL, no sign-off parasitics $$file of release 1.0, which make signoff-run writes"; exit 1; }; \
	done
	$(call renew_stamp,$(ECO_TIMING_INPUTS))

# The finish stamp stands for the layout, as the release stages' does
$(ECO_FLOW)/6_finish.sha256: $(ECO_FLOW)/eco_timing.sha256 flow-stamps
	$(call renew_stamp,$(ECO_FINISH_INPUTS))

$(ECO_FLOW)/7_gds.sha256: $(ECO_FLOW)/6_finish.sha256 flow-stamps
	$(call renew_stamp,$(ECO_FLOW)/6_finish.sha256 flow/gds.py flow/fill.py)

# Add, place and route the gates of the change
$(ECO_FLOW)/eco_route.odb: $(ECO_FLOW)/eco_route.sha256 $(FLOW_BUILD)/final.def
	@echo "eco: gates of the change, log in $(ECO_FLOW)/eco.log"
	@ECO_BASE=$(FLOW_BUILD) ECO_FLOW=$(ECO_FLOW) $(PNR_WIDE) flow/eco.tcl > $(ECO_FLOW)/eco.log 2>&1 || \
	    { tail -n 20 $(ECO_FLOW)/eco.log; exit 1; }
	@grep -E '^eco: (added|placed)|DRT-0199|ANT-0002' $(ECO_FLOW)/eco.log | tail -n 12

# Time every mode at the slow and fast corner with sign-off's parasitics,
# one session each, and fail on a negative slack
$(ECO_FLOW)/timing/summary.txt: $(ECO_FLOW)/eco_timing.sha256 $(ECO_FLOW)/eco_route.odb
	@mkdir -p $(@D)
	@rm -f $@.new
	@for mode in $(ECO_MODES); do for corner in slow fast; do \
	    ECO_FLOW=$(ECO_FLOW) ECO_MODE=$$mode ECO_CORNER=$$corner ECO_START_PARASITICS=$(ECO_START_PARASITICS) \
	        $(PNR) flow/eco_timing.tcl > $(@D)/$${mode}_$$corner.log 2>&1; status=$$?; \
	    grep '^eco-timing:' $(@D)/$${mode}_$$corner.log >> $@.new || tail -n 5 $(@D)/$${mode}_$$corner.log; \
	    [ $$status -eq 0 ] || { cat $@.new; exit 1; }; \
	done; done
	@mv $@.new $@
	@cat $@

# Fill the rows and write the layout and its parasitics
$(ECO_FLOW)/final.def: $(ECO_FLOW)/6_finish.sha256 $(ECO_FLOW)/timing/summary.txt
	@echo "eco: fill and layout views, log in $(ECO_FLOW)/eco_finish.log"
	@ECO_FLOW=$(ECO_FLOW) $(PNR) flow/eco_finish.tcl > $(ECO_FLOW)/eco_finish.log 2>&1 || \
	    { tail -n 20 $(ECO_FLOW)/eco_finish.log; exit 1; }
$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef $(ECO_FLOW)/final_core.spef: $(ECO_FLOW)/final.def ;

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/7_gds.sha256 $(ECO_FLOW)/final.def
	$(call gds_recipe,$(ECO_FLOW))

# Chain maps of both finished layouts, which must be equal: the ECO adds no
# flop and moves none
$(FLOW_BUILD)/chains_final.csv: $(FLOW_BUILD)/final.def flow/chain_map.tcl flow/scan.tcl
	@CHAIN_DEF=$< CHAIN_MAP=$@ $(PNR) flow/chain_map.tcl > $(FLOW_BUILD)/chains_final.log 2>&1 || \
	    { tail -n 20 $(FLOW_BUILD)/chains_final.log; exit 1; }

$(ECO_FLOW)/chains.csv: $(ECO_FLOW)/final.def flow/chain_map.tcl flow/scan.tcl
	@CHAIN_DEF=$< CHAIN_MAP=$@ $(PNR) flow/chain_map.tcl > $(ECO_FLOW)/chains.log 2>&1 || \
	    { tail -n 20 $(ECO_FLOW)/chains.log; exit 1; }
	@grep '^scan: map' $(ECO_FLOW)/chains.log

ECO_CHAINS ?= $(ECO_FLOW)/chains.csv
eco-chain-map: $(ECO_CHAINS) $(FLOW_BUILD)/chains_final.csv
	@if cmp -s $(ECO_CHAINS) $(FLOW_BUILD)/chains_final.csv; then \
	    echo "eco-chain-map: PASS, the ECO layout's chain map equals release 1.0's"; \
	else \
	    diff $(ECO_CHAINS) $(FLOW_BUILD)/chains_final.csv | head -n 5; \
	    echo "eco-chain-map: FAIL, the ECO layout's chain map differs from release 1.0's"; exit 1; \
	fi

# Hand-off views and IR maps of the ECO layout
eco-views: $(ECO_FLOW)/final.gds $(ECO_FLOW)/chains.csv
	$(MAKE) views HANDOFF_LAYOUT=$(ECO_FLOW)

eco-ir-maps:
	$(MAKE) ir-maps HANDOFF_LAYOUT=$(ECO_FLOW) IR_FUNC_POWER=build/signoff/wmsp_rev11/power/instances.tsv \
	    IR_MAPS_RUNS=runs/ir_rev11_

# Sign-off of revision 1.1 and the project checks on its layout
eco-signoff-run: $(ECO_SYNTH_DIR)/wmsp_chip.v $(ECO_SRC)/design.json
	signoff run signoff/wmsp_rev11.toml -D flow=$(FLOW_BUILD) -D eco=$(ECO_BUILD) --out build/signoff/wmsp_rev11 $(SIGNOFF_FLAGS)

# The checks' own sub-make takes the ECO layout as its flow folder. It must
# build nothing: with the flow folder moved, any layout rule there would run
# the release stages in the ECO folder.
eco-checks: $(ECO_FLOW)/chains.csv
	@status=0; $(MAKE) eco-chain-map || status=1; \
	    $(MAKE) -k checks CHECK_SIGNOFF_RUN=build/signoff/wmsp_rev11 FLOW_BUILD=$(ECO_FLOW) CHECK_BUILD=$(ECO_BUILD)/checks \
	    CHECK_PLACED_DEF=$(FLOW_BUILD)/3_place.def XPROP_FILE_LIST=$(ECO_SRC)/wmsp.f || status=1; \
	    exit $$status

# Flow beside sign-off slack of the ten worst functional setup endpoints
.PHONY: eco-paths
eco-paths:
	@python3 flow/eco_paths.py $(ECO_FLOW)/timing/func_slow.tsv \
	    build/signoff/wmsp_rev11/timing/func/slow_1p08V_125C/sta.tsv > $(ECO_FLOW)/timing/paths.txt; \
	    status=$$?; cat $(ECO_FLOW)/timing/paths.txt; exit $$status

# The ECO from the rebuilt release 1.0 layout to its sign-off, checks and maps
eco-signoff: eco-views eco-synth
	@status=0; $(MAKE) -k eco-signoff-run || status=1; \
	    $(MAKE) -k eco-paths eco-checks eco-checks-selftest eco-ir-maps || status=1; exit $$status

# See the revision check of the bench fail on release 1.0's RTL: the bench
# patch alone, in a copy of its own
ECO_SELFTEST_BUILD = $(ECO_BUILD)-selftest
.PHONY: eco-bench-selftest
eco-bench-selftest:
	@$(MAKE) --no-print-directory eco-src ECO_BUILD=$(ECO_SELFTEST_BUILD) ECO_PATCHES=eco/rev11_bench.patch
	@if signoff run signoff/wmsp_rev11.toml -D eco=$(ECO_SELFTEST_BUILD) --only design,bench \
	    --out build/signoff/rev11-selftest > $(ECO_SELFTEST_BUILD)/selftest.log 2>&1; then \
	    tail -n 5 $(ECO_SELFTEST_BUILD)/selftest.log; \
	    echo "eco-bench-selftest: FAIL, the bench passed release 1.0's RTL"; exit 1; \
	elif grep -h -m 3 'BENCH ERROR: REVISION' build/signoff/rev11-selftest/bench/*.log; then \
	    echo "eco-bench-selftest: PASS, the revision check failed on release 1.0's RTL"; \
	else \
	    tail -n 20 $(ECO_SELFTEST_BUILD)/selftest.log; \
	    echo "eco-bench-selftest: FAIL, the bench failed for another reason"; exit 1; \
	fi


# See the timing round fail on a setup margin it cannot meet, and the chain
# map comparison fail on a map with two flops swapped
.PHONY: eco-checks-selftest
eco-checks-selftest: $(ECO_FLOW)/eco_route.odb $(ECO_FLOW)/chains.csv
	@mkdir -p $(ECO_BUILD)/selftest
	@if ECO_FLOW=$(ECO_FLOW) ECO_MODE=func ECO_CORNER=slow ECO_START_PARASITICS=$(ECO_START_PARASITICS) \
	    ECO_SDC=tests/cases/checks/eco_timing_tight.sdc ECO_TIMING_DIR=$(ECO_BUILD)/selftest \
	    $(PNR) flow/eco_timing.tcl \
	    > $(ECO_BUILD)/selftest/timing.log 2>&1; then \
	    echo "eco-timing-selftest: FAIL, the round passed 0.6 ns of uncertainty"; exit 1; \
	elif grep '^eco-timing: FAIL' $(ECO_BUILD)/selftest/timing.log; then \
	    echo "eco-timing-selftest: PASS, the bad input failed"; \
	else \
	    tail -n 10 $(ECO_BUILD)/selftest/timing.log; echo "eco-timing-selftest: FAIL for another reason"; exit 1; \
	fi
	@awk 'NR == 3 {held = $$0; next} NR == 4 {print; print held; next} {print}' $(ECO_FLOW)/chains.csv \
	    > $(ECO_BUILD)/selftest/chains_swapped.csv
	@if $(MAKE) --no-print-directory eco-chain-map ECO_CHAINS=$(ECO_BUILD)/selftest/chains_swapped.csv \
	    > $(ECO_BUILD)/selftest/chain_map.log 2>&1; then \
	    echo "eco-chain-map-selftest: FAIL, a swapped map passed"; exit 1; \
	elif grep '^eco-chain-map: FAIL' $(ECO_BUILD)/selftest/chain_map.log; then \
	    echo "eco-chain-map-selftest: PASS, the bad input failed"; \
	else \
	    tail -n 10 $(ECO_BUILD)/selftest/chain_map.log; echo "eco-chain-map-selftest: FAIL for another reason"; exit 1; \
	fi
