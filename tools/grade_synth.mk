# Synthesis of the 125 MHz grade with gatesyn
# The grade is the revision 1.1 copy synthesized for its own core period.

GRADE_SYNTH_DIR ?= $(GRADE_BUILD)/synth
GRADE_SYNTH_INPUTS = $(ECO_SRC)/design.json $(GRADE_SDC) $(wildcard constraints/*.tcl $(GRADE_SDC_DIR)/*.tcl) \
	tools/synth.tcl

.PHONY: grade-synth grade-synth-inputs
grade-synth: $(GRADE_SYNTH_DIR)/wmsp_chip.v

# Renew the stamp only when LANES or the content of an input changes
$(GRADE_SYNTH_DIR)/inputs.sha256: grade-synth-inputs $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	@{ echo "LANES $(LANES)"; sha256sum $(GRADE_SYNTH_INPUTS) $$(sed -e 's@//.*@@' $(ECO_SRC)/wmsp.f); } > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(GRADE_SYNTH_DIR)/wmsp_chip.v: $(GRADE_SYNTH_DIR)/inputs.sha256
	@echo "synth: 125 MHz grade, LANES=$(LANES), log in $(GRADE_SYNTH_DIR)/synth.log"
	@gatesyn tools/synth.tcl $(LANES) $(GRADE_SYNTH_DIR) $(ECO_SRC)/wmsp.f $(GRADE_SDC) > $(GRADE_SYNTH_DIR)/synth.log 2>&1 || \
	    { tail -n 20 $(GRADE_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(GRADE_SYNTH_DIR)/synth.log || true
	@cat $(GRADE_SYNTH_DIR)/cells.txt
