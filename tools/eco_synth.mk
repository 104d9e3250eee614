# Synthesis of the revision 1.1 copy with gatesyn
# The ECO's equivalence check compares the ECO netlist with this one.

ECO_SYNTH_DIR ?= $(ECO_BUILD)/synth
ECO_SYNTH_INPUTS = $(ECO_SRC)/design.json $(wildcard constraints/*.sdc constraints/*.tcl) tools/synth.tcl

.PHONY: eco-synth eco-synth-inputs
eco-synth: $(ECO_SYNTH_DIR)/wmsp_chip.v

# Renew the stamp only when LANES or the content of an input changes
$(ECO_SYNTH_DIR)/inputs.sha256: eco-synth-inputs $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	@{ echo "LANES $(LANES)"; sha256sum $(ECO_SYNTH_INPUTS) $$(sed -e 's@//.*@@' $(ECO_SRC)/wmsp.f); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_DIR)/wmsp_chip.v: $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "synth: revision 1.1 copy, LANES=$(LANES), log in $(ECO_SYNTH_DIR)/synth.log"
	@gatesyn tools/synth.tcl $(LANES) $(ECO_SYNTH_DIR) $(ECO_SRC)/wmsp.f > $(ECO_SYNTH_DIR)/synth.log 2>&1 || \
	    { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH_DIR)/synth.log || true
	@cat $(ECO_SYNTH_DIR)/cells.txt
