# Synthesis of revision 1.3 with gatesyn
# The revision 1.3 copy is synthesized at the 125 MHz grade's core period,
# with the grade's constraints.

REV13_SYNTH_DIR ?= $(REV13_BUILD)/synth
REV13_SYNTH_INPUTS = $(REV13_SRC)/design.json $(GRADE_SDC) $(wildcard constraints/*.tcl $(GRADE_SDC_DIR)/*.tcl) \
	tools/synth.tcl

.PHONY: rev13-synth rev13-synth-inputs
rev13-synth: $(REV13_SYNTH_DIR)/wmsp_chip.v

# Renew the stamp only when LANES or the content of an input changes
$(REV13_SYNTH_DIR)/inputs.sha256: rev13-synth-inputs $(REV13_SRC)/design.json
	@mkdir -p $(@D)
	@{ echo "LANES $(LANES)"; sha256sum $(REV13_SYNTH_INPUTS) $$(sed -e 's@//.*@@' $(REV13_SRC)/wmsp.f); } > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(REV13_SYNTH_DIR)/wmsp_chip.v: $(REV13_SYNTH_DIR)/inputs.sha256
	@echo "synth: revision 1.3 copy at $(GRADE_PERIOD_NS) ns, LANES=$(LANES), log in $(REV13_SYNTH_DIR)/synth.log"
	@gatesyn tools/synth.tcl $(LANES) $(REV13_SYNTH_DIR) $(REV13_SRC)/wmsp.f $(GRADE_SDC) > $(REV13_SYNTH_DIR)/synth.log 2>&1 || \
	    { tail -n 20 $(REV13_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(REV13_SYNTH_DIR)/synth.log || true
	@cat $(REV13_SYNTH_DIR)/cells.txt
