# Clock tree, routing, finishing, GDS and hand-off views

-include tools/hooks.mk

# Set, not defaulted: a sub-make for another layout folder inherits the
# exported value of its parent, which would clock that folder's placement
# from the parent's.
PLACE_DB = $(FLOW_BUILD)/3_place.odb
SHIFT_SDC ?= constraints/wmsp_shift.sdc
SET_RC_TCL ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
EXTRACT_RULES ?=
SRAM_LIB_DIR ?=
export PLACE_DB SHIFT_SDC SET_RC_TCL PRE_CTS_TCL PNR_OPTIONS_TCL PRE_GLOBAL_ROUTE_TCL EXTRACT_RULES SRAM_LIB_DIR

BACKEND_TCL = flow/corners.tcl flow/liberty.tcl flow/stages.tcl
TIMING_INPUTS = $(SDC) $(SHIFT_SDC) $(wildcard constraints/*.tcl) $(wildcard $(dir $(SDC))*.tcl) $(SET_RC_TCL)
CTS_INPUTS = $(PLACE_DB) $(BACKEND_TCL) flow/cts.tcl $(TIMING_INPUTS) $(PRE_CTS_TCL) $(PNR_OPTIONS_TCL)
GRT_INPUTS = $(FLOW_BUILD)/4_cts.sha256 $(BACKEND_TCL) flow/global_route.tcl \
	$(TIMING_INPUTS) $(PRE_GLOBAL_ROUTE_TCL)
ANTENNA_ECO ?=
ELECTRICAL_ECO ?=
CLOCK_SLEW_ECO ?= 1
SIGNOFF_RC_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ROUTE_INPUTS = $(FLOW_BUILD)/5_1_grt.sha256 $(BACKEND_TCL) flow/route.tcl $(TIMING_INPUTS) \
	$(if $(CLOCK_SLEW_ECO),flow/route_def.tcl flow/clock_slew_pins.tcl flow/clock_slew_eco.tcl flow/route_midpoint.py \
	flow/extract.tcl checks/views.tcl $(SIGNOFF_RC_RULES)) \
	$(if $(ANTENNA_ECO),flow/route_def.tcl flow/antenna_pins.tcl flow/antenna_eco.tcl checks/views.tcl) \
	$(if $(ELECTRICAL_ECO),flow/extract.tcl flow/electrical_pins.tcl flow/electrical_eco.tcl $(PNR_OPTIONS_TCL) $(EXTRACT_RULES))
FINISH_INPUTS = $(FLOW_BUILD)/5_route.sha256 $(BACKEND_TCL) flow/finish.tcl flow/extract.tcl $(TIMING_INPUTS) \
	$(PNR_OPTIONS_TCL) $(EXTRACT_RULES)
GDS_INPUTS = $(FLOW_BUILD)/6_finish.sha256 flow/gds.py flow/fill.py

# Parasitics of a layout's slow and fast corners: the flow's own where it
# extracts like sign-off, otherwise copies of the nominal extraction with
# sign-off's capacitance scale of each corner, written by corner_spefs into
# the layout's corners folder. The typical corner reads the nominal one.
corner_spef_dir = $(if $(EXTRACT_RULES),$(1),$(1)/corners)
corner_spefs = $(if $(EXTRACT_RULES),ls $(1)/final_slow.spef $(1)/final_fast.spef > /dev/null,\
	tclsh flow/corner_spef.tcl $(1)/final_core.spef $(1)/corners)

# Layout that the hand-off views and IR maps are made from, and their folders.
# Point HANDOFF_LAYOUT at a finished layout, with FLOW_BUILD elsewhere, to
# write views of it without rebuilding it.
HANDOFF_LAYOUT ?= $(FLOW_BUILD)
VIEWS_DIR ?= $(HANDOFF_LAYOUT)/views
VIEWS_INPUTS = $(HANDOFF_LAYOUT)/6_finish.sha256 $(HANDOFF_LAYOUT)/7_gds.sha256 $(BACKEND_TCL) \
	flow/views.tcl flow/mode_sdc.tcl flow/corner_spef.tcl flow/extract.tcl $(wildcard constraints/*.sdc) $(wildcard constraints/*.tcl) \
	$(wildcard $(dir $(SDC))*.sdc $(dir $(SDC))*.tcl)

.PHONY: cts grt route finish gds views layout-picture ir-maps

cts: $(FLOW_BUILD)/4_cts.odb
grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_route.odb
finish: $(FLOW_BUILD)/final.def
gds: $(FLOW_BUILD)/final.gds
views: $(VIEWS_DIR)/wmsp_chip.lef
layout-picture: $(FLOW_BUILD)/routed.png

# Stamps of the back-end stages, renewed like those of the placement
$(FLOW_BUILD)/4_cts.sha256: $(PLACE_DB) flow-stamps
	$(call renew_stamp,$(CTS_INPUTS))

$(FLOW_BUILD)/5_1_grt.sha256: $(FLOW_BUILD)/4_cts.sha256 flow-stamps
	$(call renew_stamp,$(GRT_INPUTS))

$(FLOW_BUILD)/5_route.sha256: $(FLOW_BUILD)/5_1_grt.sha256 flow-stamps
	$(call renew_stamp,$(ROUTE_INPUTS))

$(FLOW_BUILD)/6_finish.sha256: $(FLOW_BUILD)/5_route.sha256 flow-stamps
	$(call renew_stamp,$(FINISH_INPUTS))

$(FLOW_BUILD)/7_gds.sha256: $(FLOW_BUILD)/6_finish.sha256 flow-stamps
	$(call renew_stamp,$(GDS_INPUTS))

$(VIEWS_DIR)/views.sha256: $(HANDOFF_LAYOUT)/6_finish.sha256 $(HANDOFF_LAYOUT)/7_gds.sha256 flow-stamps
	$(call renew_stamp,$(VIEWS_INPUTS))

# Print the figures that a stage reports
STAGE_FIGURES = grep -E '^[a-z_]+: (clock|worst|setup|moved)|^hook:|Design area|DRT-0199|ANT-0002' \
	$(FLOW_BUILD)/$(1).log | tail -n 12 || true

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.sha256
	$(call run_stage,cts,4_cts,$(PNR_WIDE))
	@$(call STAGE_FIGURES,4_cts)

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_1_grt.sha256 $(FLOW_BUILD)/4_cts.odb
	$(call run_stage,global_route,5_1_grt,$(PNR_WIDE))
	@$(call STAGE_FIGURES,5_1_grt)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_route.sha256 $(FLOW_BUILD)/5_1_grt.odb
	$(call run_stage,route,5_route,$(PNR_WIDE))
	@$(call STAGE_FIGURES,5_route)
	$(if $(CLOCK_SLEW_ECO),$(call clock_slew_eco))
	$(if $(ELECTRICAL_ECO),$(call electrical_eco))
	$(if $(ANTENNA_ECO),$(call antenna_eco))

# Check the clock slew as sign-off extracts the layout, and put a repeater
# half-way along each clock trunk net whose load is within the margin of the
# clock path limit of the constraints
CLOCK_SLEW_MARGIN = 0.02
CLOCK_SLEW_LIMIT = $(shell sed -n -E 's/^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path.*/\1/p' $(SDC) | sort -g | head -n 1)
CLOCK_SLEW_SETTINGS = CLOCK_SLEW_DEF=$(FLOW_BUILD)/5_route.def CLOCK_SLEW_SDC=$(SDC) CLOCK_SLEW_RULES=$(SIGNOFF_RC_RULES) \
	CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOCK_SLEW_MARGIN=$(CLOCK_SLEW_MARGIN)
CLOCK_SLEW_BEFORE = CLOCK_SLEW_DIR=$(FLOW_BUILD)/clock_slew CLOCK_SLEW_LIST=$(FLOW_BUILD)/5_route_clock_slew.txt
CLOCK_SLEW_AFTER = CLOCK_SLEW_DIR=$(FLOW_BUILD)/clock_slew_after CLOCK_SLEW_LIST=$(FLOW_BUILD)/5_route_clock_slew_after.txt
define clock_slew_eco
	@echo "flow: clock slew at sign-off's extraction, log in $(FLOW_BUILD)/5_route_clock_slew.log"
	@if [ -z "$(CLOCK_SLEW_LIMIT)" ]; then echo "flow: FAIL, $(SDC) sets no clock path slew limit"; exit 1; fi
	@$(PNR) flow/route_def.tcl > $(FLOW_BUILD)/5_route_def.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/5_route_def.log; exit 1; }
	@$(CLOCK_SLEW_SETTINGS) $(CLOCK_SLEW_BEFORE) openroad -no_splash -threads 4 -exit flow/clock_slew_pins.tcl \
	    > $(FLOW_BUILD)/5_route_clock_slew.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/5_route_clock_slew.log; exit 1; }
	@grep '^clock-slew-pins:' $(FLOW_BUILD)/5_route_clock_slew.log
	@if [ -s $(FLOW_BUILD)/5_route_clock_slew.txt ]; then \
	    python3 flow/route_midpoint.py $(FLOW_BUILD)/5_route.def $(FLOW_BUILD)/5_route_clock_slew.txt \
	        $(FLOW_BUILD)/5_route_clock_slew_midpoints.txt || exit 1; \
	    echo "flow: clock trunk repeaters, log in $(FLOW_BUILD)/5_route_clock_slew_eco.log"; \
	    cp $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route_before_clock_slew.odb; \
	    CLOCK_SLEW_MIDPOINTS=$(FLOW_BUILD)/5_route_clock_slew_midpoints.txt $(PNR_WIDE) flow/clock_slew_eco.tcl \
	        > $(FLOW_BUILD)/5_route_clock_slew_eco.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/5_route_clock_slew_eco.log; exit 1; }; \
	    grep -E '^clock-slew-eco:|DRT-0199' $(FLOW_BUILD)/5_route_clock_slew_eco.log | tail -n 6; \
	    $(PNR) flow/route_def.tcl > $(FLOW_BUILD)/5_route_def.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/5_route_def.log; exit 1; }; \
	    $(CLOCK_SLEW_SETTINGS) $(CLOCK_SLEW_AFTER) openroad -no_splash -threads 4 -exit flow/clock_slew_pins.tcl \
	        > $(FLOW_BUILD)/5_route_clock_slew_after.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/5_route_clock_slew_after.log; exit 1; }; \
	    grep '^clock-slew-pins:' $(FLOW_BUILD)/5_route_clock_slew_after.log; \
	    if [ -s $(FLOW_BUILD)/5_route_clock_slew_after.txt ]; then \
	        echo "flow: FAIL, clock pins over the slew aim after the repeaters"; exit 1; \
	    fi; \
	fi
endef

# Check slew and load at sign-off's extraction, constant nets included, and
# give each driver of a net over a limit a stronger size in place
ELECTRICAL_SETTINGS = ELECTRICAL_DIR=$(FLOW_BUILD)/electrical ELECTRICAL_LIST=$(FLOW_BUILD)/5_route_electrical.txt
ELECTRICAL_AFTER = ELECTRICAL_DIR=$(FLOW_BUILD)/electrical_after ELECTRICAL_LIST=$(FLOW_BUILD)/5_route_electrical_after.txt
define electrical_eco
	@echo "flow: slew and load of the routed layout, log in $(FLOW_BUILD)/5_route_electrical.log"
	@$(ELECTRICAL_SETTINGS) $(PNR) flow/electrical_pins.tcl > $(FLOW_BUILD)/5_route_electrical.log 2>&1 || \
	    { tail -n 20 $(FLOW_BUILD)/5_route_electrical.log; exit 1; }
	@grep '^electrical-pins:' $(FLOW_BUILD)/5_route_electrical.log
	@if [ -s $(FLOW_BUILD)/5_route_electrical.txt ]; then \
	    echo "flow: stronger drivers, log in $(FLOW_BUILD)/5_route_electrical_eco.log"; \
	    cp $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route_before_electrical.odb; \
	    $(ELECTRICAL_SETTINGS) $(PNR_WIDE) flow/electrical_eco.tcl > $(FLOW_BUILD)/5_route_electrical_eco.log 2>&1 || \
	        { tail -n 20 $(FLOW_BUILD)/5_route_electrical_eco.log; exit 1; }; \
	    grep -E '^electrical-eco:|DRT-0199' $(FLOW_BUILD)/5_route_electrical_eco.log | tail -n 6; \
	    $(ELECTRICAL_AFTER) $(PNR) flow/electrical_pins.tcl > $(FLOW_BUILD)/5_route_electrical_after.log 2>&1 || \
	        { tail -n 20 $(FLOW_BUILD)/5_route_electrical_after.log; exit 1; }; \
	    grep '^electrical-pins:' $(FLOW_BUILD)/5_route_electrical_after.log; \
	    if [ -s $(FLOW_BUILD)/5_route_electrical_after.txt ]; then \
	        echo "flow: FAIL, pins over a slew or load limit after the stronger drivers"; exit 1; \
	    fi; \
	fi
endef

# Check the routed antennas as OpenROAD counts them, with the metal inside
# the SRAM pins, and put a diode beside each pin over a ratio
ANTENNA_SETTINGS = ANTENNA_DEF=$(FLOW_BUILD)/5_route.def ANTENNA_REPORT=$(FLOW_BUILD)/5_route_antenna_openroad.rpt \
	ANTENNA_PINS=$(FLOW_BUILD)/5_route_antenna_pins.txt
define antenna_eco
	@$(PNR) flow/route_def.tcl > $(FLOW_BUILD)/5_route_def.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/5_route_def.log; exit 1; }
	@$(ANTENNA_SETTINGS) openroad -no_splash -exit flow/antenna_pins.tcl > $(FLOW_BUILD)/5_route_antenna.log 2>&1 || \
	    { tail -n 20 $(FLOW_BUILD)/5_route_antenna.log; exit 1; }
	@grep '^antenna-pins:' $(FLOW_BUILD)/5_route_antenna.log
	@if [ -s $(FLOW_BUILD)/5_route_antenna_pins.txt ]; then \
	    echo "flow: antenna diodes, log in $(FLOW_BUILD)/5_route_eco.log"; \
	    cp $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route_before_eco.odb; \
	    ANTENNA_PINS=$(FLOW_BUILD)/5_route_antenna_pins.txt $(PNR_WIDE) flow/antenna_eco.tcl > $(FLOW_BUILD)/5_route_eco.log 2>&1 || \
	        { tail -n 20 $(FLOW_BUILD)/5_route_eco.log; exit 1; }; \
	    grep -E '^antenna-eco:|DRT-0199' $(FLOW_BUILD)/5_route_eco.log | tail -n 6; \
	    $(ANTENNA_SETTINGS) ANTENNA_PINS=$(FLOW_BUILD)/5_route_antenna_pins_after.txt \
	        openroad -no_splash -exit flow/antenna_pins.tcl > $(FLOW_BUILD)/5_route_antenna_after.log 2>&1 || \
	        { tail -n 20 $(FLOW_BUILD)/5_route_antenna_after.log; exit 1; }; \
	    grep '^antenna-pins:' $(FLOW_BUILD)/5_route_antenna_after.log; \
	    if [ -s $(FLOW_BUILD)/5_route_antenna_pins_after.txt ]; then \
	        echo "flow: FAIL, pins over an antenna ratio after the diodes"; exit 1; \
	    fi; \
	fi
endef

$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/6_finish.sha256 $(FLOW_BUILD)/5_route.odb
	$(call run_stage,finish,6_finish,$(PNR))
	@$(call STAGE_FIGURES,6_finish)

# The finish stage writes the database, netlist, constraints and SPEF beside the DEF
$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.def ;

# Seal ring, cell layouts and fill
# The kit's seal ring script takes the die height as its width and the width
# as its height, so the two are passed crossed.
SRAM_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
	RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
IHP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_LEFS = $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(IHP_PLATFORM)/lef/sg13g2_io.lef $(IHP_PLATFORM)/lef/bondpad_70x70.lef \
	$(foreach master,$(SRAM_MASTERS),$(firstword $(wildcard $(IHP_PLATFORM)/lef/$(master).lef \
	$(IHP_REF)/sg13g2_sram/lef/$(master).lef)))
GDS_CELLS = $(IHP_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(IHP_REF)/sg13g2_io/gds/sg13g2_io.gds \
	$(IHP_PLATFORM)/gds/bondpad_70x70.gds \
	$(foreach master,$(SRAM_MASTERS),$(IHP_REF)/sg13g2_sram/gds/$(master).gds)

# Seal ring, then the merge and fill of the layout in folder $(1)
define gds_recipe
	@echo "flow: seal ring, log in $(1)/7_gds.log"
	@read width height < <(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000; exit}' $(1)/final.def); \
	    KLAYOUT_PATH=$(IHP_KLAYOUT) PDK=ihp-sg13g2 klayout -n sg13g2 -zz \
	    -r $(IHP_KLAYOUT)/tech/scripts/sealring.py -rd width=$$height -rd height=$$width \
	    -rd output=$(1)/sealring.gds > $(1)/7_gds.log 2>&1 || \
	    { tail -n 20 $(1)/7_gds.log; exit 1; }
	@echo "flow: GDS merge and fill, log in $(1)/7_gds.log"
	@python3 flow/gds.py --def $(1)/final.def --out $(1)/final.gds \
	    --map $(IHP_PLATFORM)/sg13g2.map --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    --seal $(1)/sealring.gds --fill --density $(1)/density.txt \
	    >> $(1)/7_gds.log 2>&1 || { tail -n 20 $(1)/7_gds.log; exit 1; }
	@cat $(1)/density.txt
endef

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/7_gds.sha256 $(FLOW_BUILD)/final.def
	$(call gds_recipe,$(FLOW_BUILD))

# Hand-off views beside the GDS: LEF, Liberty of each corner from a session
# of its own, netlist, SPEF, chain map and the constraints of every mode
$(VIEWS_DIR)/wmsp_chip.lef: $(VIEWS_DIR)/views.sha256 $(HANDOFF_LAYOUT)/final.def $(HANDOFF_LAYOUT)/final.gds
	@mkdir -p $(VIEWS_DIR)
	@$(call corner_spefs,$(HANDOFF_LAYOUT))
	@for corner in slow typ fast; do \
	    spef=$(call corner_spef_dir,$(HANDOFF_LAYOUT))/final_$$corner.spef; \
	    [ $$corner != typ ] || spef=$(HANDOFF_LAYOUT)/final_core.spef; \
	    echo "flow: views at the $$corner corner with $$spef, log in $(VIEWS_DIR)/$$corner.log"; \
	    VIEW_CORNER=$$corner VIEW_SPEF=$$spef VIEWS_LAYOUT=$(HANDOFF_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) \
	        $(PNR) flow/views.tcl > $(VIEWS_DIR)/$$corner.log 2>&1 || \
	        { tail -n 20 $(VIEWS_DIR)/$$corner.log; exit 1; }; \
	done
	@for mode in func mbist shift capture; do \
	    echo "flow: constraints of the $$mode mode, log in $(VIEWS_DIR)/$$mode.log"; \
	    VIEW_MODE=$$mode VIEW_CORNER=slow VIEWS_LAYOUT=$(HANDOFF_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) \
	        $(PNR) flow/mode_sdc.tcl > $(VIEWS_DIR)/$$mode.log 2>&1 || \
	        { tail -n 20 $(VIEWS_DIR)/$$mode.log; exit 1; }; \
	done
	@cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_LAYOUT)/final.v $(HANDOFF_LAYOUT)/final.spef \
	    $(HANDOFF_LAYOUT)/chains.csv $(VIEWS_DIR)/
	@ls $(VIEWS_DIR)
	@slow=$$($(call VIEW_ARC,slow)); typ=$$($(call VIEW_ARC,typ)); fast=$$($(call VIEW_ARC,fast)); \
	    echo "views: link_clk to out_data[0], first table entry: slow $$slow ns, typ $$typ ns, fast $$fast ns"; \
	    awk -v slow="$$slow" -v typ="$$typ" -v fast="$$fast" 'BEGIN {exit !(fast > 0 && fast < typ && typ < slow)}' || \
	    { echo "views: FAIL, the corner models do not differ as the corners do"; exit 1; }

# First clock-to-output entry of out_data[0] in the model of one corner
VIEW_ARC = awk '/pin\("out_data\[0\]"\)/ {pin = 1} pin && /cell_rise/ {getline; \
	split($$0, value, /[(",]+/); print value[2]; exit}' $(VIEWS_DIR)/wmsp_chip_$(1).lib

# Voltage maps of both rails in the functional workload and in random-fill
# shift, drawn from the finished layout into runs/. The functional power of
# each instance is the sign-off run's own table for that layout.
IR_MAPS_DIR ?= $(HANDOFF_LAYOUT)/ir_maps
IR_FUNC_POWER ?= build/signoff/wmsp/power/instances.tsv
IR_MAPS_RUNS ?= runs/ir_
IR_MAP_SETTINGS = QT_QPA_PLATFORM=offscreen IR_OUT=$(IR_MAPS_DIR) IR_DEF=$(HANDOFF_LAYOUT)/final.def \
	IR_SOURCES=signoff/chip.toml

ir-maps: $(IR_MAPS_DIR)/shift_power.tsv flow/ir_maps.tcl signoff/chip.toml
	@test -f $(IR_FUNC_POWER) || \
	    { echo "ir-maps: FAIL, no functional power table $(IR_FUNC_POWER), which make signoff-run writes"; exit 1; }
	@for mode in func shift; do \
	    table=$(IR_FUNC_POWER); [ $$mode = func ] || table=$(IR_MAPS_DIR)/shift_power.tsv; \
	    echo "flow: IR maps of the $$mode mode, log in $(IR_MAPS_DIR)/$$mode.log"; \
	    $(IR_MAP_SETTINGS) IR_MODE=$$mode IR_POWER_TABLE=$$table \
	        openroad -no_splash -threads 4 -exit flow/ir_maps.tcl > $(IR_MAPS_DIR)/$$mode.log 2>&1 || \
	        { tail -n 20 $(IR_MAPS_DIR)/$$mode.log; exit 1; }; \
	    grep -E '^ir-maps: .*(power|worst)' $(IR_MAPS_DIR)/$$mode.log; \
	done
	@for map in func_VDD func_VSS shift_VDD shift_VSS; do \
	    cp $(IR_MAPS_DIR)/$$map.png $(IR_MAPS_RUNS)$$map.png; echo "flow: picture $(IR_MAPS_RUNS)$$map.png"; \
	done

$(IR_MAPS_DIR)/shift_power.tsv: $(HANDOFF_LAYOUT)/final.def flow/shift_power.tcl $(SHIFT_SDC)
	@mkdir -p $(@D)
	@echo "flow: shift power, log in $(@D)/shift_power.log"
	@IR_DEF=$(HANDOFF_LAYOUT)/final.def IR_SDC=$(SHIFT_SDC) IR_SPEF=$(HANDOFF_LAYOUT)/final_core.spef \
	    IR_POWER_TABLE=$@ openroad -no_splash -threads 4 -exit flow/shift_power.tcl \
	    > $(@D)/shift_power.log 2>&1 || { tail -n 20 $(@D)/shift_power.log; exit 1; }
	@grep '^shift-power:' $(@D)/shift_power.log

# Draw the routed layout
$(FLOW_BUILD)/routed.png: $(FLOW_BUILD)/final.def flow/image.tcl
	@echo "flow: picture $@"
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_BUILD)/final.def IMAGE_PNG=$@ IMAGE_GRID=false \
	    IMAGE_RESOLUTION=6.0 openroad -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/routed_image.log 2>&1 || \
	    { tail -n 20 $(FLOW_BUILD)/routed_image.log; exit 1; }
