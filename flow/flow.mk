# Floorplan, power grid and placement

ifeq ($(PNR),)
include tools/pnr.mk
endif

FLOW_BUILD ?= build/flow
NETLIST ?= build/synth/wmsp_chip.v
SDC ?= constraints/wmsp_func.sdc
CELL_AREA_UM2 ?=
PLACE_RC_TCL ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
TIMING_VIEWS ?= kit
SPARE_TCL ?=
DECAP_CELLS ?=
SCAN_PORT_LEVELS ?=
export FLOW_BUILD NETLIST SDC CELL_AREA_UM2 PLACE_RC_TCL TIMING_VIEWS SPARE_TCL DECAP_CELLS SCAN_PORT_LEVELS

FLOORPLAN_INPUTS = $(NETLIST) flow/load.tcl flow/liberty.tcl flow/scan.tcl flow/floorplan.tcl
PDN_INPUTS = $(FLOW_BUILD)/1_floorplan.sha256 flow/load.tcl flow/liberty.tcl flow/pdn.tcl
PLACE_INPUTS = $(FLOW_BUILD)/2_pdn.sha256 flow/load.tcl flow/liberty.tcl flow/scan.tcl flow/stages.tcl flow/place.tcl \
	$(SDC) $(wildcard constraints/*.tcl) $(wildcard $(dir $(SDC))*.tcl) $(PLACE_RC_TCL) $(SPARE_TCL)

.PHONY: floorplan pdn place check-floorplan ir-estimate flow-stamps

floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/placed.png

# Renew a stage's stamp only when the content of one of its inputs changes,
# so that a stage reruns for a real change and not for a touched file
define renew_stamp
	@mkdir -p $(@D)
	@{ echo "CELL_AREA_UM2 $(CELL_AREA_UM2)"; echo "TIMING_VIEWS $(TIMING_VIEWS)"; \
	    $(if $(SPARE_TCL),echo "SPARE_TCL $(SPARE_TCL)";) $(if $(DECAP_CELLS),echo "DECAP_CELLS $(DECAP_CELLS)";) \
	    $(if $(SCAN_PORT_LEVELS),echo "SCAN_PORT_LEVELS $(SCAN_PORT_LEVELS)";) \
	    sha256sum $(sort $(1)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/1_floorplan.sha256: flow-stamps $(NETLIST)
	$(call renew_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/2_pdn.sha256: $(FLOW_BUILD)/1_floorplan.sha256 flow-stamps
	$(call renew_stamp,$(PDN_INPUTS))

$(FLOW_BUILD)/3_place.sha256: $(FLOW_BUILD)/2_pdn.sha256 flow-stamps
	$(call renew_stamp,$(PLACE_INPUTS))

# Run a stage and show the end of its log if it fails
define run_stage
	@echo "flow: $(1), log in $(FLOW_BUILD)/$(2).log"
	@$(3) flow/$(1).tcl > $(FLOW_BUILD)/$(2).log 2>&1 || \
	    { tail -n 20 $(FLOW_BUILD)/$(2).log; exit 1; }
endef

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.sha256
	$(call run_stage,floorplan,1_floorplan,$(PNR))
	@grep -E '^(floorplan|scan):' $(FLOW_BUILD)/1_floorplan.log | grep -v 'plain ' || true

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/2_pdn.sha256 $(FLOW_BUILD)/1_floorplan.odb
	$(call run_stage,pdn,2_pdn,$(PNR))

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.sha256 $(FLOW_BUILD)/2_pdn.odb
	$(call run_stage,place,3_place,$(PNR_WIDE))
	@grep -E '^(scan:|worst slack|tns|Design area)' $(FLOW_BUILD)/3_place.log || true

# Each stage writes its DEF and the placement its chain map beside the database
$(FLOW_BUILD)/1_floorplan.def: $(FLOW_BUILD)/1_floorplan.odb ;
$(FLOW_BUILD)/2_pdn.def: $(FLOW_BUILD)/2_pdn.odb ;
$(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/chains.csv: $(FLOW_BUILD)/3_place.odb ;

# Draw the placed layout
$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/3_place.odb flow/image.tcl
	@echo "flow: picture $@"
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_BUILD)/3_place.def IMAGE_PNG=$@ IMAGE_GRID=false \
	    openroad -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1 || \
	    { tail -n 20 $(FLOW_BUILD)/image.log; exit 1; }

# Hold the placed design to the floorplan and scan targets
CHECK_DB ?= $(FLOW_BUILD)/3_place.odb
CHECK_CHAINS ?= $(FLOW_BUILD)/chains.csv
check-floorplan: $(CHECK_DB)
	@CHECK_DB=$(CHECK_DB) CHECK_CHAINS=$(CHECK_CHAINS) $(PNR) flow/check_floorplan.tcl

# Estimate the static drop of the placed grid at the planned power
IR_POWER_MW ?= 60
ir-estimate: $(FLOW_BUILD)/3_place.odb
	@echo "flow: IR estimate at $(IR_POWER_MW) mW, log in $(FLOW_BUILD)/ir.log"
	@IR_POWER_MW=$(IR_POWER_MW) $(PNR) flow/ir_estimate.tcl > $(FLOW_BUILD)/ir.log 2>&1 || \
	    { tail -n 20 $(FLOW_BUILD)/ir.log; exit 1; }
	@grep -E '^ir:|^Net|Worstcase IR drop' $(FLOW_BUILD)/ir.log
include flow/backend.mk
