# Equivalence checks with eqcheck

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so each check runs in the real build folder with its inputs in in/.
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(foreach macro,1P_512x64 1P_512x16 2P_512x32 2P_256x32, \
        $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
EQUIV_DIR = $(SYNTH_DIR)/equiv
PLACED_NETLIST ?= $(FLOW_BUILD)/3_place.v
EQUIV_BUDGET_S ?= 3600
PLACED_BUDGET_S ?= 300
PLACED_EQUIV_DIR = $(FLOW_BUILD)/equiv
PLACED_EQUIV_LIBS = $(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(EQUIV_LIBS))
comma := ,

.PHONY: equiv equiv-placed

# Write a job that compares in/reference.v with in/wmsp_chip.v
# The three board clocks are unrelated, so the pulse rule is off, and
# crossings are left to sign-off's crossing check. $(1) is the folder, $(2)
# the libraries, $(3) more input files and $(4) more lines of the job.
define equiv_job
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes'$(if $(3),$(comma) $(3))]"; \
	   echo "  - ['in/wmsp_chip.v', 'in/reference.v.boxes'$(if $(3),$(comma) $(3))]"; \
	   echo "verilog_design1_top: 'wmsp_chip'"; \
	   echo "verilog_design2_top: 'wmsp_chip'"; \
	   echo "liberty_files:"; \
	   for lib in $(2); do echo "  - '$$lib'"; done; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk', 'link_clk', 'spi_sclk']"; \
	   echo "control_rule: off"; \
	   echo "threads: 4"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equiv.log'"; \
	   $(4) } > $(1)/job.yaml
endef

# Run a job and pass only on exit code 0
define equiv_run
	@cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h 'Verdict' run.log || tail -n 5 run.log; exit $$status
endef

# Prove the synthesized netlist equal to the RTL
equiv: $(SYNTH_DIR)/wmsp_chip.v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@cp -r $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/wmsp_chip.v \
	    $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/
	$(call equiv_job,$(EQUIV_DIR),$(EQUIV_LIBS),,echo "hints: ['in/stages']"; echo "budget_wall_s: $(EQUIV_BUDGET_S)";)
	@echo "equiv: proving $(SYNTH_DIR)/wmsp_chip.v against the RTL"
	$(call equiv_run,$(EQUIV_DIR))

# Prove the placed netlist equal to the RTL in functional mode
# The placed netlist has scan flops and chains that the RTL lacks. Holding
# scan_en and test_mode at 0 shuts the scan inputs of every flop and turns
# the scan_out muxes to the status levels, as in the RTL. The pads are read
# as wires, not as boxes, so that the held inputs reach the core, and every
# stage file gets the same pad models because eqcheck reads each stage
# alone. Bond pads are metal only and are left out.
# The reference and the stages must come from the synthesis that the
# placement read. A placement older than the netlist left eqcheck without a
# register pairing until its budget ran out, so the target depends on the
# placement database, which the flow renews when the netlist changes, and
# stops at once when the flow read another netlist.
equiv-placed: $(FLOW_BUILD)/3_place.odb $(SYNTH_DIR)/wmsp_chip.v
	@cmp -s $(NETLIST) $(SYNTH_DIR)/wmsp_chip.v || \
	    { echo "equiv: the placement read $(NETLIST), not $(SYNTH_DIR)/wmsp_chip.v; set NETLIST to it"; exit 1; }
	@rm -rf $(PLACED_EQUIV_DIR) && mkdir -p $(PLACED_EQUIV_DIR)/in
	@cp -r $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/stages $(PLACED_EQUIV_DIR)/in/
	@grep -v '^ *bondpad_70x70 ' $(PLACED_NETLIST) > $(PLACED_EQUIV_DIR)/in/wmsp_chip.v
	@{ echo "// Pad cells as wires for the equivalence check, written by tools/equiv.mk"; \
	   echo "module sg13g2_IOPadIn (input pad, output p2c); assign p2c = pad; endmodule"; \
	   for drive in 4mA 16mA 30mA; do \
	       echo "module sg13g2_IOPadOut$$drive (input c2p, output pad); assign pad = c2p; endmodule"; \
	   done; \
	   for supply in Vdd Vss IOVdd IOVss; do echo "module sg13g2_IOPad$$supply (); endmodule"; done; \
	 } > $(PLACED_EQUIV_DIR)/in/pads.v
	@for stage in $(PLACED_EQUIV_DIR)/in/stages/*.v; do cat $(PLACED_EQUIV_DIR)/in/pads.v >> $$stage; done
	$(call equiv_job,$(PLACED_EQUIV_DIR),$(PLACED_EQUIV_LIBS),'in/pads.v',echo "constants: {scan_en: 0$(comma) test_mode: 0}"; echo "hints: ['in/stages']"; echo "budget_wall_s: $(PLACED_BUDGET_S)";)
	@echo "equiv: proving $(PLACED_NETLIST) against the RTL, scan held off"
	$(call equiv_run,$(PLACED_EQUIV_DIR))
