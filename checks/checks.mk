# Project checks beside sign-off

ifeq ($(SIM),)
include tools/sim.mk
endif

FLOW_BUILD ?= build/flow
CHECK_BUILD ?= build/checks
CHECK_CASES := tests/cases/checks
CHECK_CHAINS ?= $(FLOW_BUILD)/chains.csv
XPROP_FILE_LIST ?= rtl/wmsp.f
export FLOW_BUILD CHECK_BUILD

.PHONY: checks checks-selftest
checks: check-scan check-bist check-xprop check-xprop-netlist check-utilization check-clock-tree \
	check-hold-buffers check-shift-groups check-ir-shift check-clock-slew check-signal-layers check-scan-capture \
	check-fill-rules check-drc-windows
checks-selftest: check-scan-selftest check-bist-selftest check-xprop-selftest \
	check-utilization-selftest check-clock-tree-selftest check-hold-buffers-selftest \
	check-shift-groups-selftest check-ir-shift-selftest check-clock-slew-selftest check-signal-layers-selftest \
	check-scan-capture-selftest check-scan-map-selftest check-fill-rules-selftest \
	check-drc-windows-selftest

# Pass a selftest only when the check fails on its bad input with the
# expected line
define expect_failure
	@mkdir -p $(CHECK_BUILD)/selftest
	@if $(2) > $(CHECK_BUILD)/selftest/$(1).log 2>&1; then \
	    cat $(CHECK_BUILD)/selftest/$(1).log; \
	    echo "$(1)-selftest: FAIL, the check passed a bad input"; exit 1; \
	elif grep -m 3 -E '$(strip $(3))' $(CHECK_BUILD)/selftest/$(1).log; then \
	    echo "$(1)-selftest: PASS, the bad input failed"; \
	else \
	    tail -n 20 $(CHECK_BUILD)/selftest/$(1).log; \
	    echo "$(1)-selftest: FAIL, the check failed for another reason"; exit 1; \
	fi
endef

# Simulation checks
include checks/scan.mk

.PHONY: check-scan check-bist check-xprop check-xprop-netlist
check-scan:
	@SCAN_CHAINS=$(CHECK_CHAINS) checks/scan_shift.sh

check-bist:
	@checks/bist.sh

check-xprop:
	@XPROP_DESIGN=rtl XPROP_FILE_LIST=$(XPROP_FILE_LIST) checks/xprop.sh

check-xprop-netlist:
	@XPROP_DESIGN=netlist checks/xprop.sh

.PHONY: check-scan-selftest check-bist-selftest check-xprop-selftest
check-scan-selftest:
	$(call expect_failure,check-scan,\
	    SCAN_FAULT=$(CHECK_CASES)/scan_stuck.sv SCAN_CHAINS=$(CHECK_CHAINS) CHECK_BUILD=$(CHECK_BUILD)/selftest \
	    checks/scan_shift.sh,\
	    ^scan: chain [0-9] .* FAIL$$)

check-bist-selftest:
	$(call expect_failure,check-bist,\
	    BIST_FAULT=$(CHECK_CASES)/bist_stuck.sv CHECK_BUILD=$(CHECK_BUILD)/selftest checks/bist.sh,\
	    ^bist: BIST_FAIL reads 8)

check-xprop-selftest:
	$(call expect_failure,check-xprop,\
	    XPROP_FAULT=$(CHECK_CASES)/xprop_unreset.sv CHECK_BUILD=$(CHECK_BUILD)/selftest checks/xprop.sh,\
	    ^xprop: unknown output at)

# Layout checks
OPENROAD := openroad -no_splash -threads 4 -exit
CHECK_PLACED_DEF ?= $(FLOW_BUILD)/3_place.def
CHECK_FINAL_DEF ?= $(FLOW_BUILD)/final.def
CHECK_SPEF ?= $(FLOW_BUILD)/final_core.spef

CHECK_SPEF_SLOW = $(call corner_spef_dir,$(FLOW_BUILD))/final_slow.spef
CHECK_SPEF_FAST = $(call corner_spef_dir,$(FLOW_BUILD))/final_fast.spef
CHECK_FUNC_SDC ?= constraints/wmsp_func.sdc
CHECK_SLEW_SDCS ?=

# Run an OpenROAD check with its settings $(1), script $(2) and name $(3),
# keep its log and show its own lines
define openroad_check
	@mkdir -p $(CHECK_BUILD)
	@$(strip $(1)) $(OPENROAD) checks/$(2) > $(CHECK_BUILD)/$(3).log 2>&1; status=$$?; \
	    grep '^$(3):' $(CHECK_BUILD)/$(3).log || tail -n 5 $(CHECK_BUILD)/$(3).log; exit $$status
endef

.PHONY: check-utilization check-clock-tree check-hold-buffers check-shift-groups check-ir-shift \
	check-clock-slew
check-utilization:
	$(call openroad_check,UTILIZATION_DEF=$(CHECK_PLACED_DEF),utilization.tcl,utilization)
	$(call openroad_check,UTILIZATION_DEF=$(CHECK_FINAL_DEF),utilization.tcl,utilization)

.PHONY: check-corner-spefs
check-corner-spefs:
	@$(call corner_spefs,$(FLOW_BUILD))

check-clock-tree: check-corner-spefs
	$(call openroad_check,CLOCK_DEF=$(CHECK_FINAL_DEF) CLOCK_SPEF=$(CHECK_SPEF_SLOW) \
	    CLOCK_SDC=$(CHECK_FUNC_SDC),clock_tree.tcl,clock-tree)

check-hold-buffers:
	$(call openroad_check,HOLD_DEF=$(CHECK_FINAL_DEF),hold_buffers.tcl,hold-buffers)

check-shift-groups:
	@tclsh checks/shift_groups.tcl $(CHECK_CHAINS)

check-ir-shift:
	$(call openroad_check,IR_DEF=$(CHECK_FINAL_DEF) IR_SPEF=$(CHECK_SPEF) IR_SDC=constraints/wmsp_shift.sdc \
	    IR_OUT=$(CHECK_BUILD)/ir_shift,ir_shift.tcl,ir-shift)

# Clock slew with the flow's parasitics, and with those of the layout's
# sign-off run, whose reader gives the clock trunk's double-width wires the
# resistance of the default width
CHECK_SIGNOFF_RUN ?= build/signoff/wmsp
CHECK_SIGNOFF_SPEF = $(CHECK_SIGNOFF_RUN)/parasitics
check-clock-slew: check-corner-spefs
	@echo "clock-slew: the flow's parasitics"
	@$(if $(CHECK_SLEW_SDCS),SLEW_SDCS="$(CHECK_SLEW_SDCS)") SLEW_DEF=$(CHECK_FINAL_DEF) SLEW_SPEF_TYP=$(CHECK_SPEF) \
	    SLEW_SPEF_SLOW=$(CHECK_SPEF_SLOW) SLEW_SPEF_FAST=$(CHECK_SPEF_FAST) checks/clock_slew.sh
	@echo "clock-slew: sign-off's parasitics in $(CHECK_SIGNOFF_SPEF)"
	@$(if $(CHECK_SLEW_SDCS),SLEW_SDCS="$(CHECK_SLEW_SDCS)") SLEW_DEF=$(CHECK_FINAL_DEF) \
	    SLEW_SPEF_TYP=$(CHECK_SIGNOFF_SPEF)/typ_1p20V_25C.spef SLEW_SPEF_SLOW=$(CHECK_SIGNOFF_SPEF)/slow_1p08V_125C.spef \
	    SLEW_SPEF_FAST=$(CHECK_SIGNOFF_SPEF)/fast_1p32V_m40C.spef CHECK_BUILD=$(CHECK_BUILD)/signoff_parasitics \
	    checks/clock_slew.sh

.PHONY: check-utilization-selftest check-clock-tree-selftest check-hold-buffers-selftest \
	check-shift-groups-selftest check-ir-shift-selftest check-clock-slew-selftest check-signal-layers-selftest
check-utilization-selftest:
	$(call expect_failure,check-utilization,\
	    UTILIZATION_DEF=$(CHECK_CASES)/utilization_sparse.def $(OPENROAD) checks/utilization.tcl,\
	    ^utilization: FAIL, .* under the 53% target)

check-clock-tree-selftest: check-corner-spefs
	$(call expect_failure,check-clock-tree,\
	    CLOCK_FAULT=$(CHECK_CASES)/clock_overload.tcl CLOCK_DEF=$(CHECK_FINAL_DEF) CLOCK_SPEF=$(CHECK_SPEF_SLOW) \
	    CLOCK_SDC=$(CHECK_FUNC_SDC) $(OPENROAD) checks/clock_tree.tcl,\
	    ^clock-tree: MISS skew)

check-hold-buffers-selftest:
	$(call expect_failure,check-hold-buffers,\
	    HOLD_DEF=$(CHECK_CASES)/hold_heavy.def $(OPENROAD) checks/hold_buffers.tcl,\
	    ^hold-buffers: FAIL, .* is not under 10%)
	$(call expect_failure,check-hold-buffers,\
	    HOLD_DEF=$(CHECK_CASES)/hold_spares_fail.def $(OPENROAD) checks/hold_buffers.tcl,\
	    ^hold-buffers: FAIL, 10.78% is not under 10%)
	@HOLD_DEF=$(CHECK_CASES)/hold_spares_pass.def $(OPENROAD) checks/hold_buffers.tcl \
	    > $(CHECK_BUILD)/selftest/check-hold-buffers-spares.log 2>&1 && \
	    grep -q '^hold-buffers: 1 spare cells, 16 um2, left out' $(CHECK_BUILD)/selftest/check-hold-buffers-spares.log || \
	    { cat $(CHECK_BUILD)/selftest/check-hold-buffers-spares.log; \
	      echo "check-hold-buffers-selftest: FAIL, a spare delay cell was counted as a hold buffer"; exit 1; }
	@echo "check-hold-buffers-selftest: PASS, the spare delay cell was left out (8.91% of hold buffers, 13.4% with it)"

check-shift-groups-selftest:
	$(call expect_failure,check-shift-groups,\
	    tclsh checks/shift_groups.tcl $(CHECK_CASES)/chains_unbalanced.csv,\
	    ^shift-groups: group 0 .* FAIL$$)

check-ir-shift-selftest:
	$(call expect_failure,check-ir-shift,\
	    IR_FAULT=$(CHECK_CASES)/ir_thin_grid.tcl IR_DEF=$(CHECK_FINAL_DEF) IR_SPEF=$(CHECK_SPEF) \
	    IR_SDC=constraints/wmsp_shift.sdc IR_OUT=$(CHECK_BUILD)/selftest/ir_shift \
	    $(OPENROAD) checks/ir_shift.tcl,\
	    ^ir-shift: FAIL, .* is over 2%)

# Fail a tree over a tight limit, a mode without a limit, a corner without
# its parasitics and a nominal extraction that is missing
check-clock-slew-selftest: check-corner-spefs
	$(call expect_failure,check-clock-slew,\
	    SLEW_SDCS=$(CHECK_CASES)/clock_slew_tight.sdc SLEW_CORNERS=slow SLEW_DEF=$(CHECK_FINAL_DEF) \
	    SLEW_SPEF_SLOW=$(CHECK_SPEF_SLOW) CHECK_BUILD=$(CHECK_BUILD)/selftest checks/clock_slew.sh,\
	    ^clock-slew: +[^ ]+ [0-9.]+ ns$$)
	$(call expect_failure,check-clock-slew-missing,\
	    SLEW_SDCS=$(CHECK_CASES)/clock_slew_missing.sdc SLEW_CORNERS=slow SLEW_DEF=$(CHECK_FINAL_DEF) \
	    SLEW_SPEF_SLOW=$(CHECK_SPEF_SLOW) CHECK_BUILD=$(CHECK_BUILD)/selftest checks/clock_slew.sh,\
	    ^clock-slew: FAIL.* no clock slew limit)
	$(call expect_failure,check-clock-slew-corner,\
	    SLEW_CORNERS=fast SLEW_DEF=$(CHECK_FINAL_DEF) SLEW_SPEF_SLOW=$(CHECK_SPEF_SLOW) \
	    CHECK_BUILD=$(CHECK_BUILD)/selftest checks/clock_slew.sh,\
	    ^clock-slew: FAIL.* no parasitics for the fast corner)
	$(call expect_failure,check-corner-spefs,\
	    tclsh flow/corner_spef.tcl $(CHECK_BUILD)/selftest/missing.spef $(CHECK_BUILD)/selftest/parasitics,\
	    ^corner-spef: FAIL, missing)

# Signal wires of the routed layout on Metal1 to Metal5 only
.PHONY: check-signal-layers check-signal-layers-selftest
check-signal-layers:
	python3 checks/signal_layers.py $(CHECK_FINAL_DEF)

check-signal-layers-selftest:
	$(call expect_failure,check-signal-layers,\
	    python3 checks/signal_layers.py $(CHECK_CASES)/signal_layers_bad.def,\
	    ^signal-layers: FAIL)

# Fill of the finished GDS against the kit's filler rules among fill shapes
CHECK_GDS ?= $(FLOW_BUILD)/final.gds
.PHONY: check-fill-rules check-fill-rules-selftest
check-fill-rules:
	@mkdir -p $(CHECK_BUILD)
	@python3 checks/fill_rules.py $(CHECK_GDS) $(CHECK_BUILD)/fill_rules_markers.txt > $(CHECK_BUILD)/fill-rules.log 2>&1; \
	    status=$$?; grep '^fill-rules:' $(CHECK_BUILD)/fill-rules.log | grep -v '      0  ' || tail -n 5 $(CHECK_BUILD)/fill-rules.log; \
	    exit $$status

# See the check fail on fill squares 0.40 um apart and on two that meet at a corner
check-fill-rules-selftest:
	@mkdir -p $(CHECK_BUILD)/selftest
	@python3 $(CHECK_CASES)/fill_close.py $(CHECK_BUILD)/selftest/fill_close.gds
	$(call expect_failure,check-fill-rules,\
	    python3 checks/fill_rules.py $(CHECK_BUILD)/selftest/fill_close.gds,\
	    ^fill-rules: +M2Fil.b +1 )
	@grep -q '^fill-rules: *M3Fil.b *2 ' $(CHECK_BUILD)/selftest/check-fill-rules.log || \
	    { echo "check-fill-rules-selftest: FAIL, the squares that meet at a corner passed"; exit 1; }
	@echo "check-fill-rules-selftest: PASS, the squares that meet at a corner failed too"

# The kit's main and maximal decks on windows of the finished GDS, at the
# places that checks/drc_windows.txt lists for the layout's sign-off name
CHECK_WINDOWS_NAME ?= $(notdir $(CHECK_SIGNOFF_RUN))
.PHONY: check-drc-windows check-drc-windows-selftest
check-drc-windows:
	@mkdir -p $(CHECK_BUILD)
	@python3 checks/drc_windows.py $(CHECK_GDS) checks/drc_windows.txt $(CHECK_WINDOWS_NAME) \
	    $(CHECK_BUILD)/drc_windows 4 > $(CHECK_BUILD)/drc-windows.log 2>&1; \
	    status=$$?; grep '^drc-windows:' $(CHECK_BUILD)/drc-windows.log || tail -n 5 $(CHECK_BUILD)/drc-windows.log; \
	    exit $$status

# See the decks fail a window on fill squares 0.40 um apart
check-drc-windows-selftest:
	@mkdir -p $(CHECK_BUILD)/selftest
	@python3 $(CHECK_CASES)/fill_close.py $(CHECK_BUILD)/selftest/fill_close.gds
	@echo "selftest 22.2 1.0" > $(CHECK_BUILD)/selftest/drc_windows.txt
	$(call expect_failure,check-drc-windows,\
	    python3 checks/drc_windows.py $(CHECK_BUILD)/selftest/fill_close.gds $(CHECK_BUILD)/selftest/drc_windows.txt \
	    selftest $(CHECK_BUILD)/selftest/drc_windows,\
	    ^drc-windows: +window 0 .*FAIL.*M2Fil.b 1)
